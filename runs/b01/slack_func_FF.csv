mode,corner,population,timed,below_10,10_to_20,20_to_60,over_60,untimed,worst_ps,share_below_10,share_10_to_20,share_20_to_60,share_over_60
func,FF,setup,25499,0,0,0,25499,303,285.4,0.00,0.00,0.00,100.00
func,FF,hold,25410,9,3241,12557,9603,392,7.77,0.04,12.75,49.42,37.79
