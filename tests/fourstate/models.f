${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
${FLOW_HOME}/platforms/asap7/verilog/fakeram_256x64.v
${FLOW_HOME}/platforms/asap7/verilog/fakeram_256x128.v
macros/fakeregfile_128x64.v
