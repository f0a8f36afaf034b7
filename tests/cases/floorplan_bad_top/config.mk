export ADDITIONAL_LEFS       = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(HERE)/eq_engine.lef
export TAPCELL_TCL           = $(HERE)/../../../flow/monrovia_eq/taps.tcl
export POST_GLOBAL_PLACE_TCL = $(HERE)/scan_stitch.tcl
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M8
