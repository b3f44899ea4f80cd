bda6229c67856014c6fd159d0f95371b  constraints/kaval_dte.flow.sdc
4079c47e0661528d6d4828ba6869a4be  constraints/kaval_dte.func.sdc
316b31a672e332529b6eb4d535af429c  constraints/kaval_dte.pins.tsv
2653a12ef638d9e379c1b93645ce7b56  constraints/kaval_dte.shift.sdc
2eeb979948bd0fbcbb92d9dddd45616b  design.json
f4624352c00168e94172a0cbefdad4a5  doc/interface.rst
1938b3f7c23f63418075adf28a06e6fa  flow/abstract.tcl
e2fc248118367d834e99ab0ea36e7f20  flow/chain_order.tcl
9750859c699622ec887ce3028be25432  flow/clock_report.tcl
fd45bfff49c4039180d321f0e0524856  flow/cts.tcl
e4f56489acf1e9a6410a810835c29897  flow/cts_repair.tcl
e55d44d982f3085ec4d3fcd7f8e5bc01  flow/detail_route.tcl
c2c71f6fcafebc2f2774fb815124b56c  flow/eco.tcl
88f2f36cfaa349002be2b10250e4f4e6  flow/finish.tcl
e53e34b157c1e8f4bab7205b941be75d  flow/floorplan.tcl
288b4d297b9d45cd5c5b1a34322092f0  flow/function_eco.tcl
0d52da1a3543518aee8ec166247c74aa  flow/gds_merge.py
9855f6fd42861a181b0226821a11eab6  flow/global_route.tcl
23d00b01f8b81861c1881694ae1bd8e0  flow/handoff_sdc.tcl
b68a116ac41bcdfd0df45efcc18f30ab  flow/libraries.tcl
6bd7edf05a51d6139eaf938ea5a981fa  flow/macros.tcl
1af690b73cb502a01115b7969557806c  flow/pdn.tcl
0134d3a67e644fd54b1eb5126717ccf8  flow/pins.tcl
c68bd44d7765d6604debe3e7ac5cdb30  flow/place.tcl
33efb4a35eeacddbde11db320dacabfa  flow/port_report.tcl
e626426c6f0dc9f83e2e6edf8fcc0e64  flow/scan_stitch.tcl
7347b65d02bf272fdbc8ca18abe0a312  flow/scan_swap.tcl
59ef23023a57c86857323c140e3e08d9  flow/settings.tcl
3cc97fcdc8ef6b414f6878249a120e57  flow/spares.tcl
8f541d04627cbf713ba6c21e14a1e5d7  flow/stage_report.tcl
6ba1e133ec1ca6708f07083e8c243b28  flow/taps.tcl
2a328b1c028ca1e7dfe37bffa2ed879e  flow/timing_view.tcl
140961af2671cdf30e87d74a86483abd  model/dte_model_pkg.sv
b73cdf8da3f2dd8c85ddab3948905bb4  rtl/dte_atb_master.sv
8878d9dc537ea6bf4da4430f85f1e92e  rtl/dte_bank_engine.sv
e00ccee307f6927c251653b5566b078a  rtl/dte_buffer_ram.sv
167f3ff09b79f0e56f0337a0d6bd4372  rtl/dte_capture.sv
f2a09551c6c07d664e129390f8b9ddb0  rtl/dte_clock_gate.sv
49a532cc2221a81c760cc0073cecc785  rtl/dte_clock_mux.sv
a07fd5553bd660e8d834cf7fe7f2c6b0  rtl/dte_config_sink.sv
9af13d97e6c499d12a44144300860d84  rtl/dte_config_source.sv
5eece12f643bb6bf0fd3078af5d66d17  rtl/dte_delay_line.sv
4f5cbe3368cf15a07a47c48618b23f50  rtl/dte_delta_encoder.sv
17dac2940f0c16cf1dbcae6dbdaf1cfd  rtl/dte_filter_index.sv
bb4910e8237f15ed8e6a7f7c817e61d5  rtl/dte_group_assembly.sv
4ff82034a22865fdfc8a8d6c47871278  rtl/dte_holder_delta.sv
cd53aafd1ff0d03f8427e537f2cc1c48  rtl/dte_packer.sv
32ccd8760b411e1b4d1f9083889f2597  rtl/dte_pkg.sv
c93f180acdcd0dbc26bb6b08941529d8  rtl/dte_request_xbar.sv
6f45c8b8f20f34c7b3280370c4c032d0  rtl/dte_reset_sync.sv
12cf803936888bf2eb59b47cbd91c8c1  rtl/dte_return_xbar.sv
b5554874fe4e19593425af8f0a4b5530  rtl/dte_ring_node.sv
571d33655be64e3a38aa2e842e7266a1  rtl/dte_status_snapshot.sv
20ebe65e083c3d623a4397038fb86e22  rtl/dte_sync_2ff.sv
be73228556a92108e62ee857892cfee4  rtl/dte_table_ram.sv
ffe6f8beeae397a8c05d90eace2823fd  rtl/kaval_dte.sv
f3127ccd79826e5e869a93b8ceee1dde  signoff/kaval_dte_1g.limits.toml
f8606db8446565230de7858efb0e4f68  signoff/kaval_dte_1g.toml
83aee42232e1603c991bf7e8da4f1cc5  tb/kaval_dte_tb.sv
941764d244e605fa1a6101a6711206e1  tb/models/fakeregfile_128x64.sv
6a44a1477e7a030c89356cde910519b4  tb/models/fakeregfile_64x64.sv
9ead3cc619160d35d87b19fbf1c83675  tests/cases/activity_dump.sv
e4a5d79c53313fc77df5d4d060f8457c  tests/cases/geometry_banks_tb.sv
b4d392b4fdfe01007b4e72376233d9f7  tests/cases/idle_trace_tb.sv
4d14fea0a7f1d4ce2584e81684fab4a0  tests/cases/reset_x_tb.sv
08842a734f108685f86747122a4f3d75  tests/cases/scan_shift_tb.sv
4b4ca8ff948970c35c265ecb67c34465  tests/faults/decoder_bank_count.patch
0b96c0b64d001a2bb4a07f3431a1e677  tests/faults/geometry_alias.patch
d4001c66c5511173432c8036851ccff5  tests/faults/geometry_banks_off.patch
b22aa49c8be167a1745358313a094e8a  tests/faults/geometry_format_zero.patch
c44378f55233e68246e5562938583434  tests/faults/geometry_moved.patch
0e6a33ad5a1e851f4d96c61d01978fe8  tests/faults/geometry_rows_bit.patch
0436a16ac9e2e2f3891ce47f7908bbe4  tests/faults/ident_at_geometry.patch
d965e59c69682845d46bf8eebac45412  tools/synth.tcl
