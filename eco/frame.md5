156e2ab5f6c61801515a79060624eca8  doc/interface.rst
a632ebebad61ef4e23cd0e47a6e5ea8d  rtl/dte_ring_node.sv
