# Release 2.1 at the top: revision 3 in the ID register's set and in the
# TAP's set, which always carry the same value
revision_bit_high u_regs.u_revision 0
revision_bit_high u_tap.u_revision 0
