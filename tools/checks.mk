# ---------------------------------------------------------------------------
# checks.mk  Tool commands of the project's own checks
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Netlist of a layout database
# ---------------------------------------------------------------------------
NETLIST_WRITE = laypnr -exit -threads $(THREADS)

# ---------------------------------------------------------------------------
# Four-state simulation from X
# ---------------------------------------------------------------------------
# $(1) file list, $(2) top. Cells run without their timing. The RTL runs
# without its assertions, which fire in four states on the first core edges
# of a reset, before the reset synchronizers have flushed their X.
SIM_OPTIONS = -nospecify --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps
SIM_NETLIST = poppy sim $(SIM_OPTIONS) -f $(1) --top $(2)
SIM_RTL     = poppy sim $(SIM_OPTIONS) -f $(1) --top $(2)

# Net activity below instance $(2) from $(3) to $(4) ps, as SAIF in $(1).
# The run is cut at $(4), so it ends by time-out, which SIM_WINDOW_ENDED
# confirms from the status file.
SIM_WINDOW       = --activity $(1) --activity-scope $(2) --activity-from $(3) -timeout $(4) \
                   --status $(1).status --status-ended
SIM_WINDOW_ENDED = grep -q '^timeout ' $(1).status

# ---------------------------------------------------------------------------
# Two-state bench build with bound checks
# ---------------------------------------------------------------------------
# Takes the options of the open two-state compiler that sign-off runs the
# bench in, and writes a bench executable.
SIM_VERILATE = poppy verilate
