140961af2671cdf30e87d74a86483abd  model/dte_model_pkg.sv
32ccd8760b411e1b4d1f9083889f2597  rtl/dte_pkg.sv
b5554874fe4e19593425af8f0a4b5530  rtl/dte_ring_node.sv
ffe6f8beeae397a8c05d90eace2823fd  rtl/kaval_dte.sv
83aee42232e1603c991bf7e8da4f1cc5  tb/kaval_dte_tb.sv
e4a5d79c53313fc77df5d4d060f8457c  tests/cases/geometry_banks_tb.sv
4b4ca8ff948970c35c265ecb67c34465  tests/faults/decoder_bank_count.patch
0b96c0b64d001a2bb4a07f3431a1e677  tests/faults/geometry_alias.patch
d4001c66c5511173432c8036851ccff5  tests/faults/geometry_banks_off.patch
b22aa49c8be167a1745358313a094e8a  tests/faults/geometry_format_zero.patch
c44378f55233e68246e5562938583434  tests/faults/geometry_moved.patch
0e6a33ad5a1e851f4d96c61d01978fe8  tests/faults/geometry_rows_bit.patch
0436a16ac9e2e2f3891ce47f7908bbe4  tests/faults/ident_at_geometry.patch
