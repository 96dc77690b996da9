# Wire parasitics before extraction

# Take resistance and capacitance per unit length from the kit's technology LEF. Its
# capacitance has no coupling term, so placed delays read somewhat optimistic.
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal4 Metal5}
