Runs
====

Each row is one run of the flow that decided something. Slack is the worst
setup slack of any clock in func at the slow corner, in ns; hold is the worst
hold slack; overflow is the global router's; DRC is the router's violation
count. Figures before the clock tree use ideal clocks. The record of each run
is in the file named in the first column.

================================  ==========  ================  ======  =====  ======  ========  ====  ==========================
run                               commit      stage reached     WNS     TNS    hold    overflow  DRC   area
================================  ==========  ================  ======  =====  ======  ========  ====  ==========================
:doc:`r01_sizing`                 b9edb2b     synthesis         -0.32   n/a    n/a     n/a       n/a   41,390 cells at P = 8
:doc:`r02_first_placement`        b9edb2b     detailed place    +0.18   0      n/a     0         n/a   47,347 cells, 52.3% util.
================================  ==========  ================  ======  =====  ======  ========  ====  ==========================
