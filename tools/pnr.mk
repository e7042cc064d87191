# ============================================================================
# pnr.mk : place-and-route tool for the layout stages
# ============================================================================

# laypnr takes OpenROAD's command line and Tcl, so the stock flow and the
# hooks in flow/ run on it unchanged.
PNR_EXE ?= /usr/local/bin/laypnr
