# clock and reset crossings of ECO 2, which cierzo_v2 holds too

# A pair's soft reset enters clk_core and hclk as data, so its hclk chain is a synchronizer and comes first.
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clock_reset.g_pair[*].soft_active"]
to = ["u_core.u_clock_reset.g_pair[*].u_hclk_sync.stage1"]
reason = "a pair's soft reset reaches hclk through a two-flop synchronizer, so the pair's hclk side enters and leaves reset on hclk edges"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_clock_reset.g_pair[*].soft_active"]
reason = "chip reset and the pairs' soft resets, released through a two-flop synchronizer in each domain. The check covers where each raw reset goes: rst_n reaches only the clears of the synchronizers and their test bypass, and soft_active is a raw reset only for its pair's afe_clk synchronizer, whose flops drive only the AFE's pins. Whether chip-reset logic reads a pair's registers safely while that pair enters reset is a reset-domain crossing, which this check does not judge; the testbench checks that hi_ready and the outbound pins change only at hclk edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_afe.afe_rx_strobe_p0", "u_afe.afe_rx_strobe_p1", "u_core.u_host.g_pair[*].u_discard_cross.source_gray",
  "u_core.u_host.g_pair[*].u_rx_fifo.read_gray", "u_core.u_host.g_pair[*].u_rx_fifo.write_gray",
  "u_core.u_host.g_pair[*].u_tx_fifo.read_gray", "u_core.u_host.g_pair[*].u_tx_fifo.write_gray",
  "u_core.u_host.u_packet_error_cross.source_gray", "u_core.u_host.u_reply_fifo.read_gray",
  "u_core.u_host.u_reply_fifo.write_gray", "u_core.u_host.u_request_fifo.read_gray",
  "u_core.u_host.u_request_fifo.write_gray", "u_core.u_pair*.u_act.u_fsm.data_mode",
  "u_core.u_pair*.u_act.u_regs.afe_enable", "u_core.u_pair*.u_afe_port.tx_toggle", "u_core.u_pair*.u_rx.u_agc.pga_gain"]
reason = "AFE receive strobes, Gray-coded FIFO pointers and event counts, the transmit toggle, and static controls (data mode, AFE enable, PGA code)"

[[crossing]]
scheme = "qualified"
from = ["u_afe.afe_rx_data_p0", "u_afe.afe_rx_data_p1"]
to = ["u_core.u_pair*.u_afe_port.rx_sample"]
reason = "the AFE holds each sample until its next strobe, and the sample is taken on the synchronized strobe's edge"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_pair*.u_afe_port.tx_hold"]
to = ["u_core.u_pair*.u_afe_port.tx_data_reg"]
reason = "the transmit word is held for a whole symbol and taken when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host.u_request_fifo.storage", "u_core.u_host.u_reply_fifo.storage",
  "u_core.u_host.g_pair[*].u_tx_fifo.storage", "u_core.u_host.g_pair[*].u_rx_fifo.storage"]
reason = "FIFO words, read only once the synchronized Gray pointer shows them written"

[[crossing]]
scheme = "other"
from = ["hi_data"]
reason = "host input timed against hclk at the pin; its bound covers only the scan data paths, which shift in test mode alone"
