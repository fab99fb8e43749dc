# place and route: the stock flow runs on laypnr, which takes OpenROAD's commands
LAYOUT_EXE = $(shell command -v laypnr)
