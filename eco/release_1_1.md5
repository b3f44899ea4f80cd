bda6229c67856014c6fd159d0f95371b  constraints/kaval_dte.flow.sdc
ce00c3a90fbc8ccc5fc422838a25a5bb  constraints/kaval_dte.func.sdc
2653a12ef638d9e379c1b93645ce7b56  constraints/kaval_dte.shift.sdc
95aefa50564441a3354ea498f8a7f0b0  design.json
1938b3f7c23f63418075adf28a06e6fa  flow/abstract.tcl
e2fc248118367d834e99ab0ea36e7f20  flow/chain_order.tcl
ac496f7014c3fa1a1cf3744306074477  flow/clock_report.tcl
a619958f5ea42de3643651fd6eeea2d0  flow/cts.tcl
e4f56489acf1e9a6410a810835c29897  flow/cts_repair.tcl
e55d44d982f3085ec4d3fcd7f8e5bc01  flow/detail_route.tcl
08b04e52ba2720de9c51f156fb4395b3  flow/eco.tcl
88f2f36cfaa349002be2b10250e4f4e6  flow/finish.tcl
e53e34b157c1e8f4bab7205b941be75d  flow/floorplan.tcl
0d52da1a3543518aee8ec166247c74aa  flow/gds_merge.py
9855f6fd42861a181b0226821a11eab6  flow/global_route.tcl
23d00b01f8b81861c1881694ae1bd8e0  flow/handoff_sdc.tcl
b68a116ac41bcdfd0df45efcc18f30ab  flow/libraries.tcl
1fc62797c96e758924ba8ed728277bbd  flow/macros.tcl
1af690b73cb502a01115b7969557806c  flow/pdn.tcl
dfa3134290183d1ab953862b5f994090  flow/pins.tcl
a19f63afdde79bbf77d07ea8536e89a8  flow/place.tcl
33efb4a35eeacddbde11db320dacabfa  flow/port_report.tcl
e626426c6f0dc9f83e2e6edf8fcc0e64  flow/scan_stitch.tcl
7347b65d02bf272fdbc8ca18abe0a312  flow/scan_swap.tcl
3568c99bb1aca034df6768bbb4d9e00d  flow/settings.tcl
8f541d04627cbf713ba6c21e14a1e5d7  flow/stage_report.tcl
6ba1e133ec1ca6708f07083e8c243b28  flow/taps.tcl
2a328b1c028ca1e7dfe37bffa2ed879e  flow/timing_view.tcl
6c5f0fe4212e7568c2c03a49bf70ff15  model/dte_model_pkg.sv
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
5f6bc11b48c3bdf0410ffe56271bfe56  rtl/dte_pkg.sv
c93f180acdcd0dbc26bb6b08941529d8  rtl/dte_request_xbar.sv
6f45c8b8f20f34c7b3280370c4c032d0  rtl/dte_reset_sync.sv
12cf803936888bf2eb59b47cbd91c8c1  rtl/dte_return_xbar.sv
10410b814f69d914d7efa7aca05e8b22  rtl/dte_ring_node.sv
571d33655be64e3a38aa2e842e7266a1  rtl/dte_status_snapshot.sv
20ebe65e083c3d623a4397038fb86e22  rtl/dte_sync_2ff.sv
be73228556a92108e62ee857892cfee4  rtl/dte_table_ram.sv
5663d14c23f059bd4c0909a49c1f2326  rtl/kaval_dte.sv
c9271dcc79435d183251061f68499e0c  tb/kaval_dte_tb.sv
941764d244e605fa1a6101a6711206e1  tb/models/fakeregfile_128x64.sv
6a44a1477e7a030c89356cde910519b4  tb/models/fakeregfile_64x64.sv
9ead3cc619160d35d87b19fbf1c83675  tests/cases/activity_dump.sv
b4d392b4fdfe01007b4e72376233d9f7  tests/cases/idle_trace_tb.sv
4d14fea0a7f1d4ce2584e81684fab4a0  tests/cases/reset_x_tb.sv
08842a734f108685f86747122a4f3d75  tests/cases/scan_shift_tb.sv
d965e59c69682845d46bf8eebac45412  tools/synth.tcl
