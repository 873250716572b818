// ----------------------------------------------------------------------------
// bench.f: testbench files, after the RTL and the macro models
// ----------------------------------------------------------------------------
tb/axi_host.sv
tb/flash_model.sv
tb/ring_driver.sv
tb/peach_xip_tb.sv
