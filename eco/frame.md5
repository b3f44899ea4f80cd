7bcb02ca378fc919e17096111b032224  design.json
53ef8f32c9ab6894a04ad4161dfc5db8  doc/interface.rst
a632ebebad61ef4e23cd0e47a6e5ea8d  rtl/dte_ring_node.sv
bad2c4b512e40473e17ece86d4953907  tb/kaval_dte_tb.sv
