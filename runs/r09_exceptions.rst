r09: what the timing exceptions cover
=====================================

r05's sign-off timed 45,155 endpoints and counted 35,591 of them as excepted.
Each exception of the constraints was traced to its endpoints in STA sessions
of the layout tool, one a mode at the slow corner, read as sign-off reads them.
An exception's endpoints are those of the paths that match its own ``-from``,
``-through`` and ``-to`` before any path exception applies, unconstrained ones
included, so that an exception that creates the only constraint on a port
counts too. A disabled arc or a case analysis counts the endpoints that are
timed only without it. The timed endpoints of the three modes (12,245 in func,
12,245 in bist and 20,665 in scan shift) add up to sign-off's 45,155. The
union of the endpoints below is 12,505 in func, 12,745 in bist and 3,181 in
scan shift, 28,431 in all, so sign-off's 35,591 follows a rule of its own that
these sessions do not reproduce. Each bound with a hold cut counts once below,
because the pair covers the same endpoints, and the two figures of a row with
"and" belong to its two lines.

The same count was made on the placed design of the current RTL, whose reset
synchronizers keep their test bypass as a kit mux (commit 6262ff7), with the
current constraints, which no longer carry the soft reset bounds.

==============================================  ==============  =========  =========  =========  =========  =========
exception (constraints, section)                reason          r05 func   r05 bist   r05 scan   now func   now bist
==============================================  ==============  =========  =========  =========  =========  =========
clocks: strobe enable, setup on the same edge   same-cycle      1          1                     1          1
                                                delayed edge
clocks: crossings into ``clk_core``             synchronizer,   1,960      2,224                 564        748
                                                FIFO pointer
                                                or handshake
clocks: crossings into ``clk_nand``             as above, and   1,480      1,456                 864        852
                                                the read FIFO
clocks: soft reset of the NAND domain, 20 ns    soft reset bit  620        608                   removed    removed
clocks: soft reset of the host domain, 20 ns    soft reset bit  219        219                   removed    removed
clocks: crossings into ``clk_host``             as above        258        258                   43         43
clocks: crossings into ``clk_ring``             as above        15         15                    15         15
ports: ``rst_n``                                released by     2,893      2,893                 18         18
                                                synchronizers
ports: write data, setup on the same DQS edge   same edge       8 and 8    8 and 8               8 and 8    8 and 8
ports: DQ enable to the write strobe            still while     8          8                     8          8
                                                DQS toggles
ports: read capture, setup on the delayed edge  edge that came  8 and 128  8 and 128             8 and 128  8 and 128
                                                with the data
ports: read FIFO, single cycle                  own flops       128        128                   128        128
ports: rising ``clk_nand`` to CLK               no write data   8          8                     8          8
                                                on CLK
ports: ``nand_rb_n``                            synchronizer    2          2                     2          2
func, bist: scan data arcs disabled             ``scan_en`` 0   8,473      8,473                 8,473      8,473
scan shift: write strobe gate                   gate reaches                          1
                                                nothing
scan shift: ``rst_n``                           held high                             3,090
scan shift: idle NAND and ring inputs           nothing reads                         80
                                                them
case analysis: test mode, scan enable, taps     selects clocks  0          0          10         0          0
                                                and taps
flow only: false path to the NAND outputs       no strobe       14         14         0          14         14
                                                latency
flow only: false path to the strobe gate        no tap          1          1          1          1          1
flow only: hold cut from ``nand_io``            read capture    72         72         0          72         72
==============================================  ==============  =========  =========  =========  =========  =========

In scan shift the current design counts the same as r05 (3,090, 80, 1 and 10).
Every exception has a reason in the constraints, as sign-off's
reasons item also found.

On r05's netlist synthesis had folded each reset synchronizer's test bypass into
the gate that drives the domain's reset pins, so ``rst_n`` reached 2,138 reset
pins and also 755 data pins of the decoder's command tables (``u_dec.entry_*``,
``buffer_*``, ``tag_*``), whose write enables that gated reset feeds. Through
the same gates the ring's soft reset bits reached 1,047 reset pins of the core
domain under the crossing bound into ``clk_core``, whose
reason speaks of synchronizers, FIFO pointers and handshakes only. These
exceeded what the reasons state, and the kept bypass mux removes them: on the
current design ``rst_n`` reaches only the 18 reset synchronizer flops.

What remains beyond the stated reasons is listed below, with the constraint
that would state it. Nothing here has been changed in the constraints or the
flow.

* The four crossing bounds also cover FIFO words taken under the synchronized
  write pointer (1,197 endpoints in func on the current design), reset pins
  that another domain's reset synchronizer resets (94, for example the core
  reset of each collar's port A half on ``clk_nand``), and the 8 ``sdr_data``
  flops that sample ``nand_io`` on ``clk_nand``. Each is a crossing of the
  infrastructure chapter's list, so the bound is right and only the reason is
  short. Proposed comment for the block into ``clk_core``, the others keeping
  "Bounded as those into clk_core":

  ::

      # Crossings into clk_core
      # Every path between asynchronous clocks ends at the first flop of a two-flop synchronizer (Gray-coded
      # FIFO pointers, each FIFO end's out-of-reset flag, levels and toggles), at a register that takes a FIFO
      # word under the synchronized write pointer, at a register that takes a bus held by a handshake (the
      # BIST bus and port A), or at a reset pin that another domain's reset synchronizer drives. So its path is
      # bounded by one core period and its hold check is dropped.

  and for the block into ``clk_nand``: "The read FIFO is written on the read
  strobe and read on clk_nand, and sdr_data samples nand_io, which the
  sequencer reads only 70 ns after RE_n falls."

* The flow's ``exclude_nand_windows`` keeps repair off 14 NAND outputs, the
  write strobe gate and 72 read capture flops. Its reasons no longer hold as
  written: the constraints now create the write strobe on the DQS bond pad,
  with its latency, and select a tap by case analysis in every mode. The flow
  reads one constraint set for both corners of a mode, so it times the reset
  tap 8, where the slow corner's write hold misses by 3.63 ns on r05's layout.
  The command pins are timed against CLK on ``nand_we_n`` and hold by 2.76 ns
  at the slow corner, the strobe gate keeps at least 2.67 ns of setup and
  12.18 ns of hold at tap 8 at either corner, and of the 72 capture flops 8 (``even_byte``) take the
  rising strobe edge, which the reason does not name. On r05's routed layout
  both capture groups meet hold without the cut (``rx_mem`` by 1.12 ns,
  ``even_byte`` by 1.79 ns, at the slow corner). Proposed procedure:

  ::

      # Leave the NAND write data and the read capture out of repair
      # One mode's constraints serve both of its corners, so the flow times the reset write tap 8, where the
      # slow corner's write hold misses by several nanoseconds and a trained part runs at another tap. No
      # buffer should mend that, so the write data pins are judged from the final report. The read capture
      # flops on the falling strobe edge see a hold check against the edge that launched their data.
      proc exclude_nand_windows {} {
          global modes
          foreach mode $modes {
              set_mode $mode
              set nand_data [get_ports -quiet {nand_io[*]}]
              set read_capture [get_cells -quiet u_core.u_phy.rx_mem*]
              if {[llength $nand_data]} {
                  set_false_path -to $nand_data
              }
              if {[llength $nand_data] && [llength $read_capture]} {
                  set_false_path -hold -from $nand_data -to $read_capture
              }
          }
          set_mode [lindex $modes 0]
      }

* One crossing has no exception. The NAND reset's release reaches the 16
  reset pins of the read strobe's capture and FIFO flops (``even_byte``,
  ``wr_bin``, ``wr_gray``), and ``rd_open_q`` reaches the read strobe gate, all
  captured by ``nand_dqs_rd`` from ``clk_nand`` and timed as single-cycle paths.
  On r05 hold repair padded the first group with 16 delay cells (see r10).
  The crossing list gives both as safe. Proposed block for the clock
  constraints:

  ::

      # Crossings into the read strobe
      # The read strobe gate is closed from reset until the sequencer opens it for a read, and rd_open_q
      # changes only while the die holds DQS low, so no strobe edge meets the NAND reset's release or a change
      # of the gate's enable. The paths are bounded by one NAND period and their hold check is dropped.
      set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk_nand] -to [get_clocks nand_dqs_rd]
      set_false_path -hold -from [get_clocks clk_nand] -to [get_clocks nand_dqs_rd]

Not checked: the counts use the slow corner only (the tap and the corner move
no endpoint in or out), and the current design was counted on its placed
database before the clock tree. Sign-off's own count of excepted endpoints
was not reproduced, as said above.
