window,vt,cells,internal_mw,switching_mw,leakage_mw,total_mw
load,LVT,17741,6.25036,1.81800,0.03410,8.10246
load,RVT,48624,1.18496,1.06850,0.00495,2.25842
load,SLVT,23288,2.71149,2.87862,0.29942,5.88953
idle,LVT,17741,0.58165,0.11549,0.03804,0.73518
idle,RVT,48624,0.05004,0.04081,0.00613,0.09698
idle,SLVT,23288,0.28865,0.26713,0.39266,0.94843
