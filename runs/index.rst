Runs
====

Each row is one run of the flow that decided something. WNS and TNS are the
worst and total negative setup slack of func at any corner, in ns; hold is the
worst hold slack; overflow is the global router's; DRC is the router's violation
count. Figures before the clock tree use ideal clocks. The record of each run
is in the file named in the first column.

================================  ==========  ================  ======  =====  ======  ========  ====  ==========================
run                               commit      stage reached     WNS     TNS    hold    overflow  DRC   area
================================  ==========  ================  ======  =====  ======  ========  ====  ==========================
:doc:`r01_sizing`                 b9edb2b     synthesis         -0.32   n/a    n/a     n/a       n/a   41,390 cells at P = 8
:doc:`r02_first_placement`        b9edb2b     detailed place    +0.18   0      n/a     0         n/a   47,347 cells, 52.3% util.
:doc:`r03_first_route`            475fbfc     sign-off (part)   +0.18   0      -12.23  0         0     54.7% util.
:doc:`r04_rebuild`                475fbfc     sign-off (part)   -0.11   -0.21  +0.01   0         0     54.4% util.
:doc:`r05_signoff`                564844d     sign-off (part)   +0.24   0      -0.41   0         0     43,945 cells, 53.9% util.
:doc:`r06_slow_tap`               564844d     STA session       +0.82   0      +0.22   n/a       n/a   r05's layout, tap 2
:doc:`r07_ir`                     564844d     power and IR      n/a     n/a    n/a     n/a       n/a   IR 0.44%, 124 mW
:doc:`r08_host_pads`              564844d     STA session       n/a     n/a    n/a     n/a       n/a   r05's layout, host pads
:doc:`r09_exceptions`             564844d     STA session       n/a     n/a    n/a     n/a       n/a   r05's layout, exceptions
:doc:`r10_hold_buffers`           564844d     STA session       n/a     n/a    n/a     n/a       n/a   3,506 hold cells
:doc:`r11_clock_trees`            d833c7e     routed ECO        +0.21   0      n/a     0         0     4,052 hold cells, 54.2%
:doc:`r12_signoff`                d833c7e     sign-off          -0.15   -0.50  +0.11   0         0     44,069 cells, 53.9% util.
:doc:`r13_release`                763084b     sign-off          +0.27   0      +0.10   0         0     SIGNOFF OPEN, 54.0% util.
:doc:`r14_ir_corners`             763084b     power and IR      n/a     n/a    n/a     n/a       n/a   IR 0.44% slow and fast
:doc:`r15_hold_recovery`          d3e81b0     routed ECO        +0.27   0      n/a     0         0     4,057 to 64 hold cells
:doc:`r16_release`                d3e81b0     sign-off          +0.28   0      +0.10   0         0     SIGNOFF OPEN, 52.3% util.
:doc:`r17_candidate`              e0f2ddb     sign-off          +0.28   0      +0.09   0         0     376 hold cells, 124.32 mW
:doc:`r18_release`                352ccbd     sign-off (ECO)    +0.28   0      +0.10   0         0     SIGNOFF OPEN, 52.3% util.
:doc:`r19_release`                8c36f9c     sign-off          +0.37   0      +0.09   n/a       0     SIGNOFF OPEN, 52.8% util.
:doc:`r20_release`                14dee13     sign-off (ECO)    +0.37   0      +0.09   n/a       0     SIGNOFF OPEN, 21 spares used
:doc:`r21_release`                c798044     sign-off          +0.30   0      +0.07   n/a       0     SIGNOFF OPEN, square die
:doc:`r22_release`                027834a     sign-off          +0.23   0      +0.10   n/a       0     SIGNOFF OPEN, double density
:doc:`r23_release`                56de900     sign-off          +0.22   0      +0.10   n/a       0     1.5.1 OPEN, 1.6.1 FAIL
:doc:`r24_release`                c74594e     sign-off (ECO)    +0.37   0      +0.09   n/a       0     SIGNOFF OPEN, 1.4.1
:doc:`r25_signoff`                9f5fb85     sign-off          +0.22   0      +0.10   n/a       0     SIGNOFF OPEN, 1.6.1
:doc:`r26_retime`                 0565e20     timing group      +0.30   0      +0.09   n/a       n/a   1.4 to 1.6 at tap 3
:doc:`r27_pads`                   a0952c4     STA session       n/a     n/a    n/a     n/a       n/a   SDR turn-round at the pads
:doc:`r28_tool_rows`              a0952c4     sign-off (part)   n/a     n/a    n/a     n/a       n/a   1.6.1's tool: rows, as r23
:doc:`r29_square_tree`            de32116     clock tree        n/a     n/a    n/a     n/a       n/a   1.5.1's tree, 1,804 nets
:doc:`r30_release`                9fde03e     sign-off          +0.22   0      +0.10   n/a       0     TM2.bR: ring wire narrowed
================================  ==========  ================  ======  =====  ======  ========  ====  ==========================
