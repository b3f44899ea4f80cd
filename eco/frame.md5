33905a2c506eea9301abee9c49080f8f  design.json
a265d22d3f3a8cf93898b8d5b6f0c59a  doc/interface.rst
a632ebebad61ef4e23cd0e47a6e5ea8d  rtl/dte_ring_node.sv
327baaa226da3bdff4ae9a6463abb271  tb/kaval_dte_tb.sv
