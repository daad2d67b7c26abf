# Oatmeal-BCH chip: modes, corners, exceptions and crossings of every release

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# Main and density rules on every run; the extra rules, which a release of this size leaves out too,
# take over an hour on this die
[decks]
extra_rules = false

# Pad cells' timing at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[timing.macro_pin]]
name = ["*.u_cell/pad"]
reason = "the board loads of the specification (8 and 10 pF) lie beyond the pads' own capacitance limit, though within their tables"

# NAND PHY registers clocked apart by their pads
# The pad input cells pass a falling edge about 1.1 ns later than a rising one at the slow corner (0.9 ns
# at the fast one, with the board's 1 ns edge). The NAND PHY's falling-edge launch registers therefore sit
# that much behind its rising-edge ones on clk_nand, and on the read strobe the rising-edge capture flops
# sit that much ahead of the falling-edge ones. The write strobe and CLK take their falling edges from the
# same clk_nand pad, and the falling read strobe edge passes the same DQS pad, so each DDR half stays
# aligned with its own strobe edge; balancing the two edges would move one half of every bit out of its
# eye. Each edge has a balanced branch of its own, and the listed registers are the smaller group of each
# clock.
[[timing.offset]]
name = ["u_core.u_phy.dq_fall_q*", "u_core.u_phy.ce_n_q*", "u_core.u_phy.cle_q*", "u_core.u_phy.ale_q*",
        "u_core.u_phy.wp_n_q*", "u_core.u_phy.we_n_q*", "u_core.u_phy.re_n_q*", "u_core.u_phy.dq_oe_q*",
        "u_core.u_phy.dqs_oe_q*", "u_core.u_phy.nvddr_q*", "u_core.u_phy.even_byte*"]
reason = "NAND PHY registers on the other edge than most of their clock's port registers, which the pads' slower falling edge sets apart and their strobe edge shares; see the comment above"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; each chain's end reaches its host data pad through a gate that only test_mode opens"

# Crossings
[[crossing]]
scheme = "other"
from = ["u_core.u_clkrst.u_rst_nand.released"]
to = ["u_core.g_buf[*].u_buf.a_men_q", "u_core.g_buf[*].u_buf.a_wen_q", "u_core.g_buf[*].u_buf.a_ren_q"]
modes = ["bist"]
reason = "NAND reset of the port A pin flops, which run on clk_core during BIST. After rst_n both sides of the clock mux start off, and clk_a runs only from a NAND cycle after this release. A NAND soft reset during BIST is released while these flops and the port A requests that feed them are all 0, because the sequencer is reset with them and port A stays held, so the release cannot change a flop"

[[crossing]]
scheme = "other"
from = ["u_core.u_clkrst.u_rst_core.released"]
to = ["u_core.g_buf[*].u_buf.u_collar.a_*"]
modes = ["func"]
reason = "core reset of the collar's port A half, which runs on clk_nand outside BIST. The controller is reset with it and leaves the BIST bus idle for far longer than a NAND cycle after the release, so every input of that half is at its reset value and the release cannot change a flop"

[[crossing]]
scheme = "other"
from = ["u_core.u_clkrst.u_rst_nand.released"]
to = ["u_core.u_phy.even_byte", "u_core.u_phy.wr_bin", "u_core.u_phy.wr_gray"]
reason = "NAND reset of the read strobe flops. The read strobe gate is closed from reset until the sequencer opens it for a read, so no strobe edge meets the release"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_ring.control[0]", "u_core.u_ring.control[1]", "u_core.u_ring.control[2]"]
to = ["u_core.u_clkrst.*"]
modes = ["func", "bist"]
reason = "chip reset from its pad and the core, NAND and host soft reset bits of the ring, each into the reset synchronizers of the domains that it resets"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["scan_shift"]
reason = "test mode bypasses the reset synchronizers, and rst_n is held high while the chains shift"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "strapped on the board; it changes only with the chip idle"

[[crossing]]
scheme = "synchroniser"
from = ["nand_rb_n"]
reason = "ready/busy of the dies, an outside pin, into a two-flop synchronizer on clk_nand"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring.control[4]", "u_core.u_ring.control[5]", "u_core.u_ring.control[6]", "u_core.u_ring.control[7]"]
reason = "retry_limit into clk_core, a synchronizer for each bit, and the core register takes a new value only when two successive samples agree"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring.control[8]"]
reason = "nvddr_enable, one bit into a synchronizer on clk_nand"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring.control[9]", "u_core.u_ring.control[10]", "u_core.u_ring.control[11]", "u_core.u_ring.control[12]"]
reason = "wr_dly_tap into clk_nand, a synchronizer for each bit, and the NAND register takes a new value only when two successive samples agree"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_bist.bist_busy", "u_core.u_track.sweep_active", "u_core.u_seq.u_level_sync.q"]
reason = "bist_busy, sweep_done and nand_ready, levels from flops into the ring's synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_seq.idle_nand", "u_core.u_seq.ready_nand", "u_core.u_host.idle_host"]
reason = "idle and ready levels of the NAND and host sides into synchronizers on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_bist.hold_host", "u_core.u_bist.hold_core", "u_core.u_seq.u_porta.a_held"]
reason = "BIST hold handshakes with the host side and port A, a level each way through a synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_bist.bist_mode"]
reason = "select of each buffer's port A clock mux into a synchronizer on its clk_nand side"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.*.wr_gray", "u_core.*.rd_gray"]
reason = "Gray-coded FIFO pointers, one bit into each synchronizer stage"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.*.wr_up", "u_core.*.rd_up"]
reason = "each FIFO end's out-of-reset flag, seen by the other end through a synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.*.words", "u_core.u_phy.rx_mem"]
reason = "FIFO words, read only under the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.*.src_toggle"]
reason = "pulse crossings by a toggle into a synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.*u_clk_a.enable_0", "u_core.*u_clk_a.enable_1"]
reason = "each side's enable of the buffer clock mux, seen by the other side through a synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_bist.bist_fail"]
to = ["u_core.u_ring.fail_flags"]
reason = "BIST result, held by the controller from bist_end on and taken by the synchronized bist_end pulse"

[[crossing]]
scheme = "qualified"
from = ["u_core.g_buf[*].u_buf.a_dout"]
to = ["u_core.u_seq.u_porta.words"]
modes = ["bist"]
reason = "port A output flops, on clk_core during BIST. The port A reader loads a word three cycles after its own request, and the synchronized a_hold stops requests before bist_mode rises and until 24 core cycles after it falls"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_seq.u_porta.a_men", "u_core.u_seq.u_porta.a_wen", "u_core.u_seq.u_porta.a_ren", "u_core.u_seq.u_porta.a_addr", "u_core.u_seq.u_porta.a_din"]
modes = ["bist"]
reason = "port A requests into the port A pin flops, whose clock runs on clk_core only after the clock mux has seen its clk_nand side off through a synchronizer. The sequencer stops port A and answers a_held before bist_mode rises, and a_hold falls only 24 core cycles after bist_mode has fallen"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_bist.bist_en_a", "u_core.u_bist.bist_men_a", "u_core.u_bist.bist_wen", "u_core.u_bist.bist_ren", "u_core.u_bist.bist_addr", "u_core.u_bist.bist_data", "u_core.u_bist.bist_clear"]
modes = ["func"]
reason = "BIST bus into the port A half of each buffer collar, whose clock runs on clk_nand only while the clock mux's synchronized bist_mode is low. The bus is idle then, and it changes only in a run, while bist_mode is high"

[[crossing]]
scheme = "qualified"
from = ["u_core.g_buf[*].u_buf.u_collar.a_fail"]
modes = ["func"]
reason = "port A fail flag of each buffer collar, which changes only in a BIST run with port A on clk_core. The controller takes it only at the end of a run, in a state that it reaches only after the synchronized a_held"

[[crossing]]
scheme = "other"
from = ["nand_io"]
to = ["u_core.u_phy.sdr_data"]
reason = "SDR read bytes, sampled at every clk_nand edge. The sequencer uses a sample only 70 ns after it drops RE_n, well after the die's access time, and the die holds the byte until RE_n rises"

[[crossing]]
scheme = "other"
from = ["u_core.u_phy.rd_open_q"]
to = ["u_core.u_phy.u_read_gate.u_icg.GATE"]
reason = "enable of the read strobe gate. The sequencer changes it only while the die holds DQS low in its preamble or postamble, so the gate's latch never sees a strobe edge near a change"

[[crossing]]
scheme = "other"
from = ["u_core.u_phy.dq_rise_q", "u_core.u_phy.dq_fall_q", "u_core.u_phy.dq_oe_q"]
to = ["u_core.u_phy.even_byte", "u_core.u_phy.rx_mem"]
reason = "the chip's own DQ output, seen by the read capture flops through the pads. The chip drives DQ only while the read strobe gate is closed, and the sequencer opens the gate only after it has turned both output enables off"

[[crossing]]
scheme = "other"
from = ["u_core.u_phy.dqs_oe_q"]
to = ["IO_BOND_u_pad_nand_dqs.u_cell"]
reason = "drive enable of the DQS pad, whose bond pad carries both strobe clocks. It rises before the write preamble and falls after the postamble, with DQS low, and the read strobe gate is closed whenever the chip drives DQS"

# Strobe delay lines
[[mutants.keep]]
module = "dly_line"
reason = "a chain of kit delay cells whose delay is its function; the RTL adds the nominal delay in simulation, which a mutant run without delays would drop"

# Only the strobe delay lines' own cells get a delay: hold repair uses the same kit cells elsewhere
[sim]
delay_ps = { "u_core.u_phy.u_*_line.*g_long.u_cell" = 430, "u_core.u_phy.u_*_line.*g_medium.u_cell" = 230 }
