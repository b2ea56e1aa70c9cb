mode,corner,population,timed,below_10,10_to_20,20_to_60,over_60,untimed,worst_ps,share_below_10,share_10_to_20,share_20_to_60,share_over_60
shift,FF,setup,1302,0,0,0,1302,16171,1110.69,0.00,0.00,0.00,100.00
shift,FF,hold,1300,0,263,891,146,16173,13.27,0.00,20.23,68.54,11.23
