# Layout tool's own command for a functional ECO, sourced by the ECO stage
#
# update_netlist matches the new netlist to the database by register, block
# and port name, proves with its own solver which nets still carry the same
# signal, copies in the gates that the changed inputs need and removes those
# that no longer drive anything. New cells get a place near their cone, not a
# legal one, and the changed nets lose their detailed wires.

proc eco_take_netlist {netlist} {
  return [update_netlist $netlist]
}
