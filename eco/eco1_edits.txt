# ---------------------------------------------------------------------------
# eco1_edits.txt  Gate-level patch of ECO 1 on the tape-out base
# ---------------------------------------------------------------------------
# The row check and the index check of the adjacency decoder share one term,
# the mismatch of head_last and row_is_last (net _026497_, driven by OAI22
# _076661_). ECO 1 gates that term with the inverted head_last (net _002585_,
# QN of u_front_end.u_adj_buffer.last_0), which leaves row_is_last and not
# head_last. Both of the term's loads move to the gated net.
#
# The mismatch gate stays in use. Replacing it would take its inputs off
# _026342_ and net687, which are routed on M5, and so change a frozen mask.
#
# Edits, one a line:
#   spare   INSTANCE PIN NET   a pin of an unused spare leaves its tie net for NET
#   move    INSTANCE PIN NET   a pin of a base cell moves to NET
#   replace INSTANCE           a base gate is disconnected, its inputs tied low
#                              by the nearest cluster's tie cell, its output open
# A net that the base lacks is created.

# edit    instance          pin   net
spare     spare_5_5_and2    A     _026497_
spare     spare_5_5_and2    B     _002585_
spare     spare_5_5_and2    Y     eco1_row_end_fault
move      _100693_          B     eco1_row_end_fault
move      _101037_          A1    eco1_row_end_fault
move      _101037_          B1    eco1_row_end_fault
