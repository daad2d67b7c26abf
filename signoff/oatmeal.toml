include = "signoff/oatmeal.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final_openroad.odb"
gds = "build/flow/final.gds"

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

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[timing.macro_pin]]
name = ["*.u_cell/pad"]
reason = "the board loads of the specification (8 and 10 pF) lie beyond the pads' own capacitance limit, though within their tables"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; each chain's end reaches its host data pad through a gate that only test_mode opens"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "chip reset from its pad, released through a reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["scan_shift"]
reason = "test mode bypasses the reset synchronizers, and rst_n is held high while the chains shift"

[[crossing]]
scheme = "other"
from = ["ring_sdi", "ring_upd"]
modes = ["scan_shift"]
reason = "idle while the chains shift; nothing that they feed is used in that mode"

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

# Supply pads feed the core ring: each source sits on the pad's own stub to the ring
[power]
sources.VDD = [["TopMetal2", 300.75, 970.0], ["TopMetal2", 3785.25, 1050.0], ["TopMetal2", 1295.5, 1624.25], ["TopMetal2", 2658.5, 1624.25]]
sources.VSS = [["TopMetal2", 310.0, 1099.7], ["TopMetal2", 3776.0, 1197.7], ["TopMetal1", 1369.0, 1615.0], ["TopMetal1", 2732.0, 1615.0]]

# Strobe delay lines
[[mutants.keep]]
module = "dly_line"
reason = "a chain of kit delay cells whose delay is its function; the RTL adds the nominal delay in simulation, which a mutant run without delays would drop"

[sim]
delay_ps = { "sg13g2_dlygate4sd3_1" = 430, "sg13g2_dlygate4sd2_1" = 230, "sg13g2_dlygate4sd1_1" = 120 }
