# ============================================================================
# place.tcl : hook of the placement stage (place-and-route tool's own commands)
# ============================================================================
# The repair of this tool also buffers nets into and over hardened blocks,
# resets and block inputs for edges sharper than any limit asks, against
# crosstalk that the sign-off does not time. With these cures off, the
# repair works to the libraries' and the constraints' limits of slew,
# capacitance and fanout alone. The setting is kept in the database, so every
# later stage has it too.
set_signoff_parts -noise_cures 0
