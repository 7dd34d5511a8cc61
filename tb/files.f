rtl/cal_pkg.sv
-y rtl
+libext+.sv
tb/cal_converter.sv
tb/cal_ref_model.sv
tb/cal_ring_peer.sv
tb/midleton_cal_tb.sv
