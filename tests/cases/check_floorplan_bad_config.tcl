# Flow settings with a signal layer above the limit

source flow/config.tcl
set max_layer TopMetal1
