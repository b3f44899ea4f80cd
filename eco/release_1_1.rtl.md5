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
