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
mic_sector,clock tree,9.7,0.0,3.7,,,11151.9,65994,11ee363
mic_sector,global route,7.6,0.0,4.8,1,,11349.8,68128,11ee363
mic_sector,detailed route,-3.2,-8.0,-2.5,,0,11349.8,68128,11ee363
mic_sector,eco,1.5,0.0,3.6,,0,11349.1,68128,11ee363
mic_sector,final,1.5,0.0,3.6,,0,11349.1,68128,11ee363
mic_extrap,clock tree,29.7,0.0,4.0,,,1821.3,10369,11ee363
mic_extrap,global route,27.4,0.0,7.2,2,,1848.9,10725,11ee363
mic_extrap,detailed route,32.4,0.0,7.7,,0,1848.9,10725,11ee363
mic_extrap,eco,32.4,0.0,7.7,,0,1848.8,10725,11ee363
mic_extrap,final,32.4,0.0,7.7,,0,1848.8,10725,11ee363
kimberley_mic,clock tree,1.3,0.0,6.0,,,5100.7,31731,11ee363
kimberley_mic,global route,-11.6,-34.4,5.1,28,,5863.4,41148,11ee363
kimberley_mic,detailed route,-3.8,-7.3,4.3,,0,5863.4,41148,11ee363
kimberley_mic,eco,0.2,0.0,4.3,,0,5863.2,41148,11ee363
kimberley_mic,final,0.2,0.0,4.3,,0,5863.2,41148,11ee363
kimberley_mic,clock tree,-5.0,-5.0,5.6,,,5199.9,33107,e5e1b26
kimberley_mic,global route,-8.4,-22.9,6.0,1,,5989.2,42842,e5e1b26
kimberley_mic,detailed route,-2.5,-8.7,6.4,,0,5989.2,42842,e5e1b26
kimberley_mic,eco,10.0,0.0,6.4,,0,5978.1,42726,e5e1b26
kimberley_mic,final,7.2,0.0,6.4,,0,5978.1,42726,e5e1b26
mic_sector,eco,1.5,0.0,3.4,,0,11349.2,68128,b93cc2e
mic_sector,final,1.5,0.0,3.4,,0,11349.2,68128,b93cc2e
mic_extrap,eco,32.4,0.0,6.1,,0,1848.9,10725,b93cc2e
mic_extrap,final,32.4,0.0,6.1,,0,1848.9,10725,b93cc2e
kimberley_mic,eco,4.5,0.0,6.2,,0,5934.6,41639,b93cc2e
kimberley_mic,final,4.5,0.0,3.0,,0,5934.6,41639,b93cc2e
kimberley_mic,eco,4.5,0.0,6.2,,0,5934.7,41640,d8304de
kimberley_mic,final,4.5,0.0,3.0,,0,5934.7,41640,d8304de
mic_sector,final,1.5,0.0,3.4,,0,11349.2,68128,11f0b89
mic_extrap,final,32.4,0.0,6.1,,0,1848.9,10725,11f0b89
kimberley_mic,final,4.5,0.0,3.0,,0,5934.7,41640,11f0b89
mic_sector,final,2.2,0.0,2.0,,0,11622.6,70130,4a340fa
mic_extrap,final,28.5,0.0,5.8,,0,1857.8,10738,4a340fa
kimberley_mic,final,8.6,0.0,5.4,,0,6057.5,43434,4a340fa
mic_sector,final,2.9,0.0,2.0,,0,11612.8,70263,a984848
mic_extrap,final,28.5,0.0,5.8,,0,1857.8,10738,a984848
kimberley_mic,final,2.1,0.0,6.8,,0,5861.5,40585,a984848
mic_sector,placement,12.5,0.0,,,,10560.1,60689,5c761fe
mic_sector,final,2.4,0.0,5.0,,0,11480.6,69818,5c761fe
mic_extrap,final,30.9,0.0,5.8,,0,1859.4,10711,5c761fe
kimberley_mic,final,0.9,0.0,5.9,,0,5845.2,40395,5c761fe
mic_sector,final,5.3,0.0,5.0,,0,11480.6,69802,41f000d
kimberley_mic,final,5.7,0.0,4.8,,0,6061.9,42848,84f4775
