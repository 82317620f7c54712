run,level,stage,engines,rtl_sha256,cells,registers,std_cell_area_um2,utilization_pct,wns_ns,tns_ns,hold_ns,overflow,drc,record
001,dm_partition,synthesis,4,82befbba6c9b,10751,2192,1399.9,,0.011,,,,,001_first_synthesis.rst
001,dm_partition,synthesis,3,82befbba6c9b,8761,1833,1113.0,,0.009,,,,,001_first_synthesis.rst
002,dm_partition,placement,4,82befbba6c9b,11754,2192,1809.9,53.41,0.061,0.000,0.043,,,002_first_placement.rst
