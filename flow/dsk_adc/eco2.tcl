# Release 2.1 in the partition: STATUS bit 2 (FIFO_OVERFLOW) and revision 1

# Cells of the cluster nearest the register block
set cluster [lindex [spare_clusters_near {u_regs.fifo_error_flag$_DFFE_PN0P_}] 0]
set flag [spare_take $cluster sg13g2_sdfrbp_2]
set set_gate [spare_take $cluster sg13g2_and2_2]
set hold_gate [spare_take $cluster sg13g2_or2_2]
set next_gate [spare_take $cluster sg13g2_mux2_2]
set read_gate [spare_take $cluster sg13g2_a21oi_2]
set read_inverter [spare_take $cluster sg13g2_inv_2]

# Existing signals
set fifo_error u_link_fifo.error
set fifo_draining u_link_fifo.draining
set clear_n [pin_net _24265_ A1]
set status_select [pin_net _12766_ A]
set bit2_terms_n [pin_net _12791_ A2]
set core_reset [load_point {u_regs.fifo_error_flag$_DFFE_PN0P_} RESET_B $flag]

# Set on an overflow: the FIFO's error and draining are both high
eco_connect $set_gate A $fifo_error
eco_connect $set_gate B $fifo_draining
eco_connect $set_gate X fifo_overflow_set

# Next state: set wins, else hold unless FIFO_ERROR's clear
eco_connect $hold_gate A fifo_overflow_set
eco_connect $hold_gate B u_regs.fifo_overflow_flag
eco_connect $hold_gate X fifo_overflow_hold
eco_connect $next_gate A0 fifo_overflow_set
eco_connect $next_gate A1 fifo_overflow_hold
eco_connect $next_gate S $clear_n
eco_connect $next_gate X fifo_overflow_next

# Flag register on the core clock and core reset
eco_connect $flag D fifo_overflow_next
eco_connect $flag RESET_B $core_reset
eco_connect $flag Q u_regs.fifo_overflow_flag

# Read of bit 2: the flag joins the other bit-2 terms where STATUS is selected
eco_connect $read_inverter A $bit2_terms_n
eco_connect $read_inverter Y status_bit2_terms
eco_connect $read_gate A1 $status_select
eco_connect $read_gate A2 u_regs.fifo_overflow_flag
eco_connect $read_gate B1 status_bit2_terms
eco_connect $read_gate Y status_bit2_terms_n
eco_connect _12791_ A2 status_bit2_terms_n

# Revision 1
revision_bit_high u_regs.u_revision 0
