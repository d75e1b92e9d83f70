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
mic_extrap,clock tree,35.9,0.0,5.6,,,1817.2,10257,ba8ba0b
mic_extrap,global route,43.7,0.0,7.8,0,,1842.2,10585,ba8ba0b
mic_extrap,detailed route,42.6,0.0,7.7,,0,1842.2,10585,ba8ba0b
mic_extrap,eco,42.7,0.0,7.7,,0,1841.9,10585,ba8ba0b
mic_extrap,final,42.7,0.0,7.7,,0,1841.9,10585,ba8ba0b
kimberley_mic,clock tree,0.1,0.0,5.1,,,5227.4,33524,be9f4eb
kimberley_mic,global route,-2.4,-3.9,-4.7,0,,5842.7,40672,be9f4eb
kimberley_mic,detailed route,7.1,0.0,-5.0,,0,5842.7,40672,be9f4eb
kimberley_mic,eco,1.6,0.0,5.5,,0,6042.0,43182,be9f4eb
kimberley_mic,final,1.6,0.0,5.5,,0,6042.0,43182,be9f4eb
mic_sector,clock tree,1.6,0.0,-56.4,,,10261.7,59450,ba8ba0b
mic_sector,global route,-52.1,-1542.5,-44.4,0,,10404.2,60753,ba8ba0b
mic_sector,detailed route,-42.1,-907.6,-41.1,,0,10404.2,60753,ba8ba0b
mic_sector,eco,-29.3,-697.4,-41.1,,0,10403.6,60754,1a5ffd0
mic_sector,final,-29.3,-694.5,-41.4,,0,10403.6,60754,1a5ffd0
kimberley_mic,clock tree,0.1,0.0,5.1,,,5227.4,33524,be9f4eb
kimberley_mic,global route,-2.4,-3.9,-4.7,0,,5842.7,40672,be9f4eb
kimberley_mic,detailed route,7.1,0.0,-5.0,,0,5842.7,40672,be9f4eb
kimberley_mic,eco,1.6,0.0,5.5,,0,6042.0,43182,be9f4eb
kimberley_mic,final,1.6,0.0,5.5,,0,6042.0,43182,be9f4eb
mic_sector,placement,21.9,0.0,,,,,,91ff85e
mic_sector,clock tree,1.5,0.0,-35.2,,,10454.2,60795,91ff85e
mic_sector,global route,-45.6,-431.1,-10.8,5,,10636.5,62941,91ff85e
mic_sector,detailed route,-48.0,-694.6,-0.3,,0,10636.5,62941,91ff85e
mic_sector,eco,-48.5,-748.8,-0.3,,0,10681.9,63547,91ff85e
mic_sector,final,-48.5,-751.4,-0.3,,0,10681.9,63547,91ff85e
mic_extrap,placement,31.9,0.0,,,,,,91ff85e
mic_extrap,clock tree,25.5,0.0,5.9,,,1810.6,10182,91ff85e
mic_extrap,global route,25.9,0.0,6.2,0,,1840.4,10568,91ff85e
mic_extrap,detailed route,28.7,0.0,7.5,,0,1840.4,10568,91ff85e
mic_extrap,eco,28.8,0.0,7.5,,0,1840.3,10568,91ff85e
mic_extrap,final,28.8,0.0,7.5,,0,1840.3,10568,91ff85e
kimberley_mic,placement,41.9,0.0,,,,,,91ff85e
kimberley_mic,clock tree,-9.5,-33.8,5.5,,,5223.9,33090,91ff85e
kimberley_mic,global route,2.2,0.0,5.6,1,,6103.6,43120,91ff85e
kimberley_mic,detailed route,-10.4,-927.1,5.8,,0,6103.6,43120,91ff85e
kimberley_mic,eco,-0.0,-0.0,4.6,,0,6066.4,43211,91ff85e
kimberley_mic,final,-0.0,-0.0,4.6,,0,6066.4,43211,91ff85e
