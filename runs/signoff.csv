name,figure,value
soe_lane,cell_area_um2,11914
soe_lane,core_area_um2,32126.3
soe_lane,die_area_um2,32936.9
soe_lane,synth_cells,70857
