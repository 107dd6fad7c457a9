rtl/common/soe_pkg.sv
rtl/common/soe_sync.sv
rtl/common/soe_reset_sync.sv
rtl/common/soe_clock_gate.sv
tests/unit/top/stand_in/icg_model.sv
tests/unit/top/stand_in/soe_lane.sv
rtl/top/soe_fifo.sv
rtl/top/soe_ingress.sv
rtl/top/soe_dispatcher.sv
rtl/top/soe_distribution.sv
rtl/top/soe_collector.sv
rtl/top/soe_perf.sv
rtl/top/soe_reg_bank.sv
rtl/top/soe_reg_port.sv
rtl/top/soe_top.sv
tests/unit/top/top_reset_x.sv
