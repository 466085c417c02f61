# Named path cells of mre_1g-revb for eco/revb_size.tcl, one edit a line:
#   size INSTANCE MASTER     another Vt or drive in the same footprint
#   swap INSTANCE PIN PIN    two logically equivalent inputs exchanged
# Revision B's pins and budgets left every path of the grade met after the
# route of link 3 (request inputs +75.3 ps, link 3 credits +24.0 ps at SS,
# Run 27), so no edit is listed.
