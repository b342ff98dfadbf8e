# ============================================================================
# mutants.txt : mutants of the RTL lines that eco/rtl.patch adds or changes
# ============================================================================
#
# One mutant a line, fields separated by tabs:
#   file         RTL file, relative to the patched copy
#   original     text of the changed line, found exactly once in the file
#   replacement  text that takes its place
#   name         short name
#   note         optional; "equivalent: reason" for a mutant that cannot
#                change any output, which is still run and must survive,
#                or "miss: reason" for a survivor that no check at the
#                interface can catch, which still counts as failed
#
# Lines covered: the rx_wait set condition (copy_miss) and its clear
# (rst | copy_finish) with copy_finish itself, which also drives copy_done
# and copy_run; the tx_wait condition and its reset; the STATUS
# concatenation and the rx_wait and tx_wait connections; the status width,
# the reg_rdata padding and every bit of the ID value. Port and wire
# declarations carry no logic of their own and are reached through these.
rtl/line_unit.v	copy_miss   = copy_read & ~read_blocked & ~copy_word[32] & ~line_blocked;	copy_miss   = ~read_blocked & ~copy_word[32] & ~line_blocked;	miss_copy_read_dropped
rtl/line_unit.v	copy_miss   = copy_read & ~read_blocked & ~copy_word[32] & ~line_blocked;	copy_miss   = ~copy_read & ~read_blocked & ~copy_word[32] & ~line_blocked;	miss_copy_read_inverted
rtl/line_unit.v	copy_miss   = copy_read & ~read_blocked & ~copy_word[32] & ~line_blocked;	copy_miss   = copy_read & ~copy_word[32] & ~line_blocked;	miss_read_blocked_dropped	equivalent: proved by `make proofs`, tests/proofs/line_copy.sby task miss_read_blocked_dropped. copy_start comes only once a begun host access has passed H_READ and no host access starts during a step, so line_blocked is low from copy_start to the end of the step; read_blocked repeats line_blocked at each inject clock edge and copy_start opens that clock, so read_blocked is low in line copy, the only time copy_read is high
rtl/line_unit.v	copy_miss   = copy_read & ~read_blocked & ~copy_word[32] & ~line_blocked;	copy_miss   = copy_read & read_blocked & ~copy_word[32] & ~line_blocked;	miss_read_blocked_inverted
rtl/line_unit.v	copy_miss   = copy_read & ~read_blocked & ~copy_word[32] & ~line_blocked;	copy_miss   = copy_read & ~read_blocked & ~line_blocked;	miss_full_flag_dropped
rtl/line_unit.v	copy_miss   = copy_read & ~read_blocked & ~copy_word[32] & ~line_blocked;	copy_miss   = copy_read & ~read_blocked & copy_word[32] & ~line_blocked;	miss_full_flag_inverted
rtl/line_unit.v	copy_miss   = copy_read & ~read_blocked & ~copy_word[32] & ~line_blocked;	copy_miss   = copy_read & ~read_blocked & ~copy_word[32];	miss_line_blocked_dropped	equivalent: proved by `make proofs`, tests/proofs/line_copy.sby task miss_line_blocked_dropped. copy_start comes only once a begun host access has passed H_READ and no host access starts during a step, so line_blocked is low from copy_start to the end of the step, while copy_read is high only in line copy; so copy_read and line_blocked are never high together
rtl/line_unit.v	copy_miss   = copy_read & ~read_blocked & ~copy_word[32] & ~line_blocked;	copy_miss   = copy_read & ~read_blocked & ~copy_word[32] & line_blocked;	miss_line_blocked_inverted
rtl/line_unit.v	copy_miss   = copy_read & ~read_blocked & ~copy_word[32] & ~line_blocked;	copy_miss   = copy_read | ~read_blocked & ~copy_word[32] & ~line_blocked;	miss_and_to_or
rtl/line_unit.v	wire copy_finish = copy_run & (copy_pending == 16'b0) & ~copy_read;	wire copy_finish = (copy_pending == 16'b0) & ~copy_read;	finish_copy_run_dropped
rtl/line_unit.v	wire copy_finish = copy_run & (copy_pending == 16'b0) & ~copy_read;	wire copy_finish = ~copy_run & (copy_pending == 16'b0) & ~copy_read;	finish_copy_run_inverted
rtl/line_unit.v	wire copy_finish = copy_run & (copy_pending == 16'b0) & ~copy_read;	wire copy_finish = copy_run & ~copy_read;	finish_pending_dropped
rtl/line_unit.v	wire copy_finish = copy_run & (copy_pending == 16'b0) & ~copy_read;	wire copy_finish = copy_run & (copy_pending != 16'b0) & ~copy_read;	finish_pending_inverted
rtl/line_unit.v	wire copy_finish = copy_run & (copy_pending == 16'b0) & ~copy_read;	wire copy_finish = copy_run & (copy_pending == 16'b0);	finish_copy_read_dropped	equivalent: proved by `make proofs`, tests/proofs/line_copy.sby task finish_copy_read_dropped. copy_read is never high while copy_run is high and copy_pending is 0, because the read that clears the last pending end leaves that end in flight or already offered in the round, so no read is granted once copy_pending is 0; the dropped term never decides copy_finish
rtl/line_unit.v	wire copy_finish = copy_run & (copy_pending == 16'b0) & ~copy_read;	wire copy_finish = copy_run & (copy_pending == 16'b0) & copy_read;	finish_copy_read_inverted
rtl/line_unit.v	copy_done <= copy_finish;	copy_done <= 1'b0;	copy_done_stuck_0
rtl/line_unit.v	if (copy_finish)	if (1'b0)	copy_run_never_cleared
rtl/line_unit.v	if (rst | copy_finish)	if (copy_finish)	rx_wait_reset_lost
rtl/line_unit.v	if (rst | copy_finish)	if (rst)	rx_wait_clear_on_finish_lost
rtl/line_unit.v	if (rst | copy_finish)	if (rst | ((copy_pending == 16'b0) & ~copy_read))	rx_wait_clear_copy_run_dropped	equivalent: proved by `make proofs`, tests/proofs/line_copy.sby task rx_wait_clear_copy_run_dropped. rx_wait is set only by a copy read, which needs copy_run, and copy_run falls only with copy_finish, which clears rx_wait in the same cycle; the condition without copy_run differs from copy_finish only while copy_run is low, when rx_wait is already 0
rtl/line_unit.v	if (rst | copy_finish)	if (rst | (~copy_run & (copy_pending == 16'b0) & ~copy_read))	rx_wait_clear_copy_run_inverted	miss: rx_wait falls one clk cycle after copy_finish instead of with it, once copy_run has fallen; STATUS may lag the core by up to three cfg_clk cycles and the end of line copy is not seen at the ports, so no read at the interface can tell this delay from the correct fall
rtl/line_unit.v	if (rst | copy_finish)	if (rst | (copy_run & ~copy_read))	rx_wait_clear_pending_dropped
rtl/line_unit.v	if (rst | copy_finish)	if (rst | (copy_run & (copy_pending != 16'b0) & ~copy_read))	rx_wait_clear_pending_inverted
rtl/line_unit.v	if (rst | copy_finish)	if (rst | (copy_run & (copy_pending == 16'b0)))	rx_wait_clear_copy_read_dropped	equivalent: proved by `make proofs`, tests/proofs/line_copy.sby task rx_wait_clear_copy_read_dropped. copy_read is never high while copy_run is high and copy_pending is 0 (see finish_copy_read_dropped), so the clear condition is copy_finish in every reachable state
rtl/line_unit.v	if (rst | copy_finish)	if (rst | (copy_run & (copy_pending == 16'b0) & copy_read))	rx_wait_clear_copy_read_inverted
rtl/line_unit.v	if (rst | copy_finish)	if (rst & copy_finish)	rx_wait_clear_or_to_and
rtl/line_unit.v	rx_wait <= 1'b0;	rx_wait <= 1'b1;	rx_wait_clear_value_inverted
rtl/line_unit.v	else if (copy_miss)	else if (1'b0)	rx_wait_set_stuck_0
rtl/line_unit.v	else if (copy_miss)	else if (1'b1)	rx_wait_set_stuck_1
rtl/line_unit.v	rx_wait <= 1'b1;	rx_wait <= 1'b0;	rx_wait_set_value_inverted
rtl/branch_unit.v	tx_wait <= 1'b0;	tx_wait <= (queue_count != 0) & tx_full;	tx_wait_reset_lost
rtl/branch_unit.v	tx_wait <= 1'b0;	tx_wait <= 1'b1;	tx_wait_reset_value_inverted
rtl/branch_unit.v	tx_wait <= (queue_count != 0) & tx_full;	tx_wait <= tx_full;	tx_wait_queue_term_dropped
rtl/branch_unit.v	tx_wait <= (queue_count != 0) & tx_full;	tx_wait <= (queue_count != 0);	tx_wait_full_term_dropped
rtl/branch_unit.v	tx_wait <= (queue_count != 0) & tx_full;	tx_wait <= (queue_count == 0) & tx_full;	tx_wait_queue_term_inverted
rtl/branch_unit.v	tx_wait <= (queue_count != 0) & tx_full;	tx_wait <= (queue_count != 0) & ~tx_full;	tx_wait_full_term_inverted
rtl/branch_unit.v	tx_wait <= (queue_count != 0) & tx_full;	tx_wait <= (queue_count != 0) | tx_full;	tx_wait_and_to_or
rtl/branch_unit.v	tx_wait <= (queue_count != 0) & tx_full;	tx_wait <= 1'b0;	tx_wait_stuck_0
rtl/emt_solver.v	{tx_wait, rx_wait, refactored,	{rx_wait, tx_wait, refactored,	status_waits_swapped
rtl/emt_solver.v	{tx_wait, rx_wait, refactored,	{tx_wait, 1'b0, refactored,	status_rx_wait_0
rtl/emt_solver.v	{tx_wait, rx_wait, refactored,	{1'b0, rx_wait, refactored,	status_tx_wait_0
rtl/emt_solver.v	{tx_wait, rx_wait, refactored,	{rx_wait, refactored,	status_8_bits
rtl/emt_solver.v	{tx_wait, rx_wait, refactored,	{tx_wait, rx_wait, rx_wait, refactored,	status_10_bits
rtl/emt_solver.v	.rx_wait       (rx_wait),	.rx_wait       (),	top_rx_wait_unconnected
rtl/emt_solver.v	.tx_wait       (tx_wait),	.tx_wait       (),	top_tx_wait_unconnected
rtl/inject_unit.v	.rx_wait      (rx_wait),	.rx_wait      (),	inject_rx_wait_unconnected
rtl/reg_port.v	input  wire [8:0]  status	input  wire [7:0]  status	port_status_8_bits
rtl/reg_port.v	wire [8:0]  status_seen;	wire [7:0]  status_seen;	status_seen_8_bits
rtl/reg_port.v	.WIDTH (9)	.WIDTH (8)	status_sync_8_bits
rtl/reg_port.v	{23'd0, status_seen}	{23'd1, status_seen}	padding_bit_9_set
rtl/reg_port.v	{23'd0, status_seen}	{1'b1, 22'd0, status_seen}	padding_bit_31_set
rtl/reg_port.v	{23'd0, status_seen}	{22'd0, status_seen, 1'b0}	status_shifted_up
rtl/reg_port.v	{23'd0, status_seen}	{24'd0, status_seen[7:0]}	status_bit_8_dropped
rtl/reg_port.v	{23'd0, status_seen}	{25'd0, status_seen[6:0]}	status_release_1_width
rtl/reg_port.v	ID_VALUE = 32'h454D5402;	ID_VALUE = 32'h454D5403;	id_bit_0
rtl/reg_port.v	ID_VALUE = 32'h454D5402;	ID_VALUE = 32'h454D5400;	id_bit_1
rtl/reg_port.v	ID_VALUE = 32'h454D5402;	ID_VALUE = 32'h454D5406;	id_bit_2
rtl/reg_port.v	ID_VALUE = 32'h454D5402;	ID_VALUE = 32'h454D540A;	id_bit_3
rtl/reg_port.v	ID_VALUE = 32'h454D5402;	ID_VALUE = 32'h454D5412;	id_bit_4
rtl/reg_port.v	ID_VALUE = 32'h454D5402;	ID_VALUE = 32'h454D5422;	id_bit_5
rtl/reg_port.v	ID_VALUE = 32'h454D5402;	ID_VALUE = 32'h454D5442;	id_bit_6
rtl/reg_port.v	ID_VALUE = 32'h454D5402;	ID_VALUE = 32'h454D5482;	id_bit_7
rtl/reg_port.v	ID_VALUE = 32'h454D5402;	ID_VALUE = 32'h454D5502;	id_bit_8
rtl/reg_port.v	ID_VALUE = 32'h454D5402;	ID_VALUE = 32'h454D5602;	id_bit_9
rtl/reg_port.v	ID_VALUE = 32'h454D5402;	ID_VALUE = 32'h454D5002;	id_bit_10
rtl/reg_port.v	ID_VALUE = 32'h454D5402;	ID_VALUE = 32'h454D5C02;	id_bit_11
rtl/reg_port.v	ID_VALUE = 32'h454D5402;	ID_VALUE = 32'h454D4402;	id_bit_12
rtl/reg_port.v	ID_VALUE = 32'h454D5402;	ID_VALUE = 32'h454D7402;	id_bit_13
rtl/reg_port.v	ID_VALUE = 32'h454D5402;	ID_VALUE = 32'h454D1402;	id_bit_14
rtl/reg_port.v	ID_VALUE = 32'h454D5402;	ID_VALUE = 32'h454DD402;	id_bit_15
rtl/reg_port.v	ID_VALUE = 32'h454D5402;	ID_VALUE = 32'h454C5402;	id_bit_16
rtl/reg_port.v	ID_VALUE = 32'h454D5402;	ID_VALUE = 32'h454F5402;	id_bit_17
rtl/reg_port.v	ID_VALUE = 32'h454D5402;	ID_VALUE = 32'h45495402;	id_bit_18
rtl/reg_port.v	ID_VALUE = 32'h454D5402;	ID_VALUE = 32'h45455402;	id_bit_19
rtl/reg_port.v	ID_VALUE = 32'h454D5402;	ID_VALUE = 32'h455D5402;	id_bit_20
rtl/reg_port.v	ID_VALUE = 32'h454D5402;	ID_VALUE = 32'h456D5402;	id_bit_21
rtl/reg_port.v	ID_VALUE = 32'h454D5402;	ID_VALUE = 32'h450D5402;	id_bit_22
rtl/reg_port.v	ID_VALUE = 32'h454D5402;	ID_VALUE = 32'h45CD5402;	id_bit_23
rtl/reg_port.v	ID_VALUE = 32'h454D5402;	ID_VALUE = 32'h444D5402;	id_bit_24
rtl/reg_port.v	ID_VALUE = 32'h454D5402;	ID_VALUE = 32'h474D5402;	id_bit_25
rtl/reg_port.v	ID_VALUE = 32'h454D5402;	ID_VALUE = 32'h414D5402;	id_bit_26
rtl/reg_port.v	ID_VALUE = 32'h454D5402;	ID_VALUE = 32'h4D4D5402;	id_bit_27
rtl/reg_port.v	ID_VALUE = 32'h454D5402;	ID_VALUE = 32'h554D5402;	id_bit_28
rtl/reg_port.v	ID_VALUE = 32'h454D5402;	ID_VALUE = 32'h654D5402;	id_bit_29
rtl/reg_port.v	ID_VALUE = 32'h454D5402;	ID_VALUE = 32'h054D5402;	id_bit_30
rtl/reg_port.v	ID_VALUE = 32'h454D5402;	ID_VALUE = 32'hC54D5402;	id_bit_31
