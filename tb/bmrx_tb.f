tb/models/fakeram_256x64.sv
tb/models/fakeregfile_128x64.sv
rtl/bmrx_apb.sv
rtl/bmrx_apply.sv
rtl/bmrx_apply_unit.sv
rtl/bmrx_back.sv
rtl/bmrx_cache.sv
rtl/bmrx_clock_gate.sv
rtl/bmrx_clock_mux.sv
rtl/bmrx_code_queue.sv
rtl/bmrx_desc_fifo.sv
rtl/bmrx_det_energy.sv
rtl/bmrx_det_onset.sv
rtl/bmrx_detector.sv
rtl/bmrx_front.sv
rtl/bmrx_gain_loop.sv
rtl/bmrx_input_stage.sv
rtl/bmrx_marker_queue.sv
rtl/bmrx_output.sv
rtl/bmrx_power.sv
rtl/bmrx_regfile_128x64.sv
rtl/bmrx_regs.sv
rtl/bmrx_replay.sv
rtl/bmrx_reset_sync.sv
rtl/bmrx_sched.sv
rtl/bmrx_sram_256x64.sv
rtl/bmrx_sync.sv
rtl/bmrx.sv
tb/bmrx_tb_ref.sv
tb/bmrx_tb.sv
