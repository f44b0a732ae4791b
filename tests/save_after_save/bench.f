rtl/rxmd_coef_store.v
rtl/rxmd_coef_ram.v
rtl/rxmd_lane.v
rtl/rxmd_lane_control.v
rtl/rxmd_rotate.v
rtl/rxmd_eb.v
rtl/rxmd_coef_shadow.v
rtl/rxmd_datapath.v
rtl/rxmd_capture.v
rtl/rxmd_hadamard.v
rtl/rxmd_decouple.v
rtl/rxmd_ffe.v
rtl/rxmd_dfe.v
rtl/rxmd_adapt.v
rtl/rxmd_sync.v
rtl/rxmd_reset_sync.v
rtl/rxmd_clock_gate.v
rtl/rxmd_clock_mux.v
tests/save_after_save/save_after_save.sv
