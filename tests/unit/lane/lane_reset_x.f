rtl/common/soe_pkg.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram_256x128.sv
-y rtl/common
-y rtl/lane
+libext+.sv
tests/unit/lane/lane_reset_x.sv
