level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
mic_sector,synthesis,-226.4,-37325.5,,,,25226.0,58484,b6c845e
mic_extrap,synthesis,-77.1,-1743.0,,,,4196.5,9239,b6c845e
kimberley_mic,synthesis,0.0,0.0,,,,3321.6,20088,b6c845e
mic_sector,placement,0.2,0.0,,0,,26580.0,56780,31d211f
mic_extrap,placement,67.5,0.0,,0,,4491.9,9670,31d211f
kimberley_mic,placement,-17.5,-17.5,,0,,4363.5,23788,31d211f
mic_sector,placement,15.8,0.0,,,,26611.6,55438,2c9dd09
mic_extrap,placement,42.5,0.0,,,,4551.4,9734,2c9dd09
kimberley_mic,placement,11.0,0.0,,,,4351.7,23541,2c9dd09
