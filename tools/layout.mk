# place and route: the stock flow runs on laypnr, which takes OpenROAD's commands
LAYOUT_EXE = $(shell command -v laypnr)

# timing repair on the extracted routes, with a command of the layout tool's own, as the hook after detailed routing
ROUTED_REPAIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/routed_repair.tcl
LAYOUT_HOOKS = POST_DETAIL_ROUTE_TCL=$(ROUTED_REPAIR)
