run,stage,setup_wns_slow_ps,setup_tns_slow_ps,setup_wns_fast_ps,hold_wns_fast_ps,overflow,drc,cells,buffers,cell_area_um2,core_area_um2,utilization,slvt_share
run1_lvt_crossings_open,placed,-208.9,-33425.2,-119.3,-3.8,0.0992,n/a,108353,6714,13855.1,39637.7,0.5444,0.0000
run2_lvt,placed,-33.3,-221.2,215.8,-3.8,0.0992,n/a,108323,6684,13854.0,39637.7,0.5444,0.0000
run3_lvt_region_adopt,placed,-33.3,-221.2,215.8,-3.8,0.0992,n/a,108323,6684,13854.0,39637.7,0.5444,0.0000
run4_cts,cts,10.1,0.0,192.6,10.1,n/a,n/a,114422,12727,14412.9,39637.7,0.5585,0.0041
run4_grt,grt,-2.6,-3.9,190.1,8.2,0,n/a,114989,13302,14494.3,39637.7,0.5606,0.0150
run4_route_extracted,route,-73.4,-1104.8,196.0,-9.6,0,10,114989,13302,14494.3,39637.7,0.5606,0.0150
run4_final_no_eco,final,-73.4,-1105.0,192.9,-6.9,0,16,114989,13302,14494.3,39637.7,0.5641,0.0150
run6_grt,grt,13.3,0.0,189.1,8.1,0,n/a,118409,14904,14807.9,39765.0,0.5666,0.0191
run6_final,final,-21.2,-21.2,197.6,3.4,0,0,118546,15041,14819.5,39765.0,0.5669,0.0208
run7_grt,grt,15.6,0.0,187.6,7.7,0,n/a,118399,14888,14867.2,39715.9,0.5688,0.0251
run7_final,final,27.4,0.0,196.2,-1.0,0,0,118399,14888,14867.2,39715.9,0.5688,0.0252
run8_grt,grt,11.3,0.0,182.1,8.0,0,n/a,118713,15202,14893.2,39715.9,0.5695,0.0263
run8_final,final,36.4,0.0,195.4,2.7,0,0,118713,15202,14893.2,39715.9,0.5695,0.0263
run9_grt,grt,13.0,0.0,170.5,0.6,0,n/a,114089,10578,14599.1,39715.9,0.5621,0.0292
run9_final,final,28.2,0.0,178.2,2.4,0,0,114089,10578,14599.1,39715.9,0.5621,0.0294
run10_grt,grt,13.0,0.0,170.5,0.6,0,n/a,114089,10578,14599.1,39715.9,0.5621,0.0292
run10_final,final,26.2,0.0,177.7,3.5,0,0,114089,10578,14599.1,39715.9,0.5621,0.0294
run11_grt,grt,13.0,0.0,170.5,12.0,0,n/a,114090,10579,14599.2,39715.9,0.5621,0.0292
run11_final,final,28.6,0.0,173.9,6.4,0,0,114090,10579,14599.2,39715.9,0.5621,0.0294
run12_final,final,39.3,0.0,165.4,-10.5,0,0,111259,9581,14328.4,39715.9,0.5553,0.0270
run13_final,final,20.9,0.0,153.2,6.0,0,0,111404,9726,14343.6,39715.9,0.5557,0.0182
run14_final,final,21.2,0.0,153.1,5.0,0,0,111287,9609,14329.5,39715.9,0.5553,0.0271
run16_final,final,20.7,0.0,157.6,6.6,0,0,111797,9838,14349.6,39715.9,0.5558,0.0270
run17_final,final,26.4,0.0,157.6,4.7,0,0,111762,9803,14346.2,39715.9,0.5557,0.0255
