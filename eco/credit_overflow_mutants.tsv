mutant	change	caught_by
full_bit2	full[p] taken from counter bit 2 instead of bit 3	+test=overflow, +test=reset_overflow, +test=workload, +test=random +seed=1
port15_ignored	event ORs ports 0 to 14 only, port 15 ignored	+test=overflow
full_unless_leaving	full[p] cleared while a copy of port p leaves, so the return in the leave cycle is not flagged	+test=overflow
event_two_cycles	event registered twice, flag set at e + 4	+test=overflow with mre_status_meet.sv
event_from_first_stage	event taken from credit_early, flag set at e + 2 against the counter one edge early	+test=overflow
flag_gated_clock	flags clocked by the gated table clock instead of clk_free	+test=overflow, +test=reset_overflow
clear_clears_all	a write with any one in bits 10:7 clears all four flags	+test=overflow
clear_bits_6_3	flags cleared by write bits 6:3 instead of 10:7	+test=overflow, +test=reset_overflow
write_loses_event	an event in the cycle of any STATUS write is lost	+test=overflow
clear_wins	an event in the cycle of its own clearing write is cleared	+test=overflow with mre_status_meet.sv
flag_not_reset	flags not reset by rst	+test=reset_overflow
read_bits_shifted	flags read at bits 11:8	+test=overflow, +test=reset_overflow
quadrants_swapped	quadrant q's event sets flag 3 - q	+test=overflow
