rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_512x64.sv
rtl/sram_256x64.sv
rtl/sram_64x64.sv
rtl/config_ring.sv
rtl/config_receiver.sv
rtl/weight_loader.sv
rtl/pwl_evaluator.sv
rtl/vector_file.sv
rtl/gather_crossbar.sv
rtl/lane.sv
rtl/state_unit.sv
rtl/hidden_transfer.sv
rtl/sequencer.sv
rtl/feature_input.sv
rtl/result_output.sv
rtl/illiniza.sv
