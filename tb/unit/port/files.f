rtl/core/npb_pkg.sv
rtl/port/npb_crc_pkg.sv
rtl/wrap/SIDE/npb_sram_2p.sv
rtl/wrap/SIDE/npb_clock_gate.sv
rtl/wrap/SIDE/npb_clock_divider.sv
rtl/common/npb_sync.sv
rtl/common/npb_reset_sync.sv
rtl/common/npb_sync_bus.sv
rtl/common/npb_handshake_sync.sv
rtl/port/npb_frame_fifo.sv
rtl/port/npb_rx_presence.sv
rtl/port/npb_rx_mac.sv
rtl/port/npb_tx_mac.sv
rtl/port/npb_port.sv
tb/models/rgmii_phy.sv
