mode,corner,population,timed,below_10,10_to_20,20_to_60,over_60,untimed,worst_ps,share_below_10,share_10_to_20,share_20_to_60,share_over_60
shift,SS,setup,1302,0,0,0,1302,16171,982.59,0.00,0.00,0.00,100.00
shift,SS,hold,1300,0,0,368,932,16173,36.49,0.00,0.00,28.31,71.69
