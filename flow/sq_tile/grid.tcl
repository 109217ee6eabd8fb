# M5 STRAPS
# VDD and VSS in pairs. The offset runs from the core's west edge to the centre
# line of the first strap. The floorplan keeps M5 pins out of these columns,
# and the power grid stage draws the straps.
set m5_width   0.12
set m5_spacing 0.072
set m5_pitch   5.4
set m5_offset  0.3
