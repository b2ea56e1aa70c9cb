mode,corner,population,timed,below_10,10_to_20,20_to_60,over_60,untimed,worst_ps,share_below_10,share_10_to_20,share_20_to_60,share_over_60
func,SS,setup,25499,0,2,49,25448,303,12.63,0.00,0.01,0.19,99.80
func,SS,hold,25410,0,0,5239,20171,392,24.9,0.00,0.00,20.62,79.38
func,SS,SLVT,22791,0,28,584,22179,208,12.63,0.00,0.12,2.56,97.31
func,SS,LVT,17187,0,11,172,17004,541,12.63,0.00,0.06,1.00,98.94
func,SS,RVT,48294,0,15,414,47865,321,12.63,0.00,0.03,0.86,99.11
func,SS,clock,273,0,9,16,248,38,12.63,0.00,3.30,5.86,90.84
