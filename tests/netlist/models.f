$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/empty.v
tests/netlist/models/asap7_sequential.v
tb/models/fakeram_256x128.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram7_256x34.sv
