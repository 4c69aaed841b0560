# ---------------------------------------------------------------------------
# handoff.mk  Tool commands of the hand-off views and read-back
# ---------------------------------------------------------------------------
HANDOFF_LAYOUT = laypnr -exit -threads $(THREADS)
HANDOFF_TIMER  = sta -no_init -exit -threads $(THREADS)
HANDOFF_STREAM = klayout -b -r
