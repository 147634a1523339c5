# clock and reset crossings of release 1.1 and ECO 1

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_clock_reset.g_pair[*].soft_active"]
reason = "chip reset and the pairs' soft resets, asserted at once and released through a two-flop synchronizer in each domain. The check covers where each raw reset goes. A pair's soft reset also clears the hclk side of its host FIFOs and its data-mode synchronizer at once, and chip-reset logic on hclk reads them; that reset-domain crossing is not judged here"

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
