# ECO netlist mapping of the place-and-route tool

# Map the ECO netlist onto the routed design: cells and wires that still serve stay, and new cells get a
# place near their pins for the legalizer.
puts "eco: [update_netlist $::env(ECO_NETLIST)] nets take other pins"
