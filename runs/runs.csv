run,stage,wns_ss_ps,tns_ss_ps,hold_ff_ps,wns_ff_ps,hold_ss_ps,overflow_tracks,router_markers,cell_area_um2,cells
j2-first-tree,cts,-82.8,-55327.4,6.2,,,,,,
j2-macro-tracks,detailed route,-52.6,-30494.6,10.0,,,477,511,,
j2-density,detailed route,-51.7,-32157.3,5.0,,,134,510,14477,94077
j2-staging-obstruction,detailed route,-50.9,-25986.0,9.0,180.5,24.3,121,0,14433,93217
j2-final-flow,views,-47.5,-32903.6,8.0,190.8,27.7,151,0,14490,93966
j2-rtl-pipelined,views,13.0,0.0,15.0,172.1,31.2,648,0,13806,85686
j2-rtl-head,views,14.2,0.0,15.1,173.8,29.9,731,0,13872,86721
j2-rtl-paths,place,-28.8,-1261.3,-4.4,200.9,4.2,,,13894,84506
j2-rtl-paths,cts,-40.9,-338.6,-28.6,104.1,13.1,,,14158,86982
j2-rtl-matrix,cts,-57.5,-681.1,-25.1,94.6,13.9,,,14775,90191
j2-signoff-full,signoff,6.9,0.0,11.6,,,4002,0,14194,87322
j2-pdn-stacks,signoff (partial),20.0,0.0,9.2,,,4002,0,14294,87322
views-trial,views,16.3,0.0,15.0,198.2,33.5,7,0,14294,87993
rtl-register-names,detailed route,14.2,0.0,10.3,,,2,0,14287,88246
j2-cross-end-before,detailed route,16.3,0.0,15.0,198.2,33.5,7,0,14294,87993
j2-cross-end,detailed route,13.8,0.0,15.0,198.2,35.1,0,0,14027,86297
j2-cross-sign,detailed route,13.2,0.0,10.0,,,,0,,
clock-tree-stock,signoff (partial),20.0,0.0,9.2,186.4,26.8,7,0,14294,87993
clock-tree,signoff (partial),20.8,0.0,12.4,184.5,31.2,9,0,14226,87706
pdn-mesh,detailed route,,,,,,0,0,,
outline-density,detailed route,7.2,0.0,11.0,,,0,0,,
release-1.0,signoff,16.0,0.0,10.7,157.5,20.5,0,0,14210,88037
signoff-extraction,signoff timing,16.0,0.0,10.7,157.5,20.5,,,14210,88037
leakage-floors,leakage recovery,19.3,0.0,11.4,173.9,21.2,,,14210,88037
release-1.1,signoff,19.3,0.0,11.4,173.9,21.2,0,0,14210,88037
timing-views,signoff,19.3,0.0,11.4,173.9,21.2,0,0,14210,88037
eco1-and-mask,eco,-36.8,,11.3,,21.1,,0,,88054
eco1-nor-mask,eco,-4.1,,11.3,,21.1,,0,,88052
release-1.2,signoff,19.3,0.0,11.6,173.8,21.2,0,0,14212,88052
compact-floorplan-1,global route,15.4,0.0,15.0,193.0,28.8,1,0,,
compact-floorplan-2,global route,17.4,0.0,15.0,192.6,33.3,0,0,,
release-1.3,signoff,23.9,0.0,9.9,188.8,34.8,0,0,14379,89531
fast-trial-1,routed,7.7,,13.6,147.7,31.3,0,0,,
fast-trial-2,routed,-0.02,,9.1,148.2,33.4,1,0,,
fast-trial-3,routed,21.5,,10.1,152.0,31.1,0,0,,
release-1.4,signoff,21.5,0.0,10.1,152.0,31.1,0,0,14594,91589
release-1.5-standard,signoff,19.3,0.0,10.8,174.5,21.2,0,0,14213,88058
release-1.5-compact,signoff,23.9,0.0,9.9,188.8,34.8,0,0,14379,89531
release-1.5-fast,signoff,21.5,0.0,10.1,152.0,31.1,0,0,14594,91589
