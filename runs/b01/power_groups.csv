window,group,internal_mw,switching_mw,leakage_mw,total_mw
load,Sequential,5.71719,0.29000,0.02296,6.03015
load,Combinational,3.12314,3.60716,0.30095,7.03126
load,Clock,1.30622,1.86794,0.01454,3.18870
load,Macro,8.60853,0.00000,0.51560,9.12413
load,Pad,0.00000,0.00000,0.00000,0.00000
load,Total,18.75500,5.76512,0.85415,25.37420
load,Standard cells,10.14647,5.76512,0.33855,16.25007
idle,Sequential,0.56095,0.04155,0.02410,0.62661
idle,Combinational,0.06791,0.11561,0.39199,0.57551
idle,Clock,0.29148,0.26627,0.02072,0.57846
idle,Macro,8.60800,0.00000,0.51560,9.12360
idle,Pad,0.00000,0.00000,0.00000,0.00000
idle,Total,9.52833,0.42344,0.95251,10.90430
idle,Standard cells,0.92033,0.42344,0.43691,1.78070
