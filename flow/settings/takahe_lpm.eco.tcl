# Top level settings of the release 1.2 ECO

# Changed registers
# The change gives new next-state logic to the error capture and to bit 30 of the read data
# register, which reads the new dropped-error flag. Every other register keeps its logic, which
# the equivalence of the changed layout to the patched RTL's synthesis confirms. Names are
# matched from their start, without the suffix that synthesis appends.
set eco_registers {u_control.capture_ {u_control.response_rdata[30]}}

# New loads of start nets
# Each start net that feeds two or more new gates drives them through one buffer of this kind,
# placed at the net's driver.
set boundary_buffer BUFx2_ASAP7_75t_R

# Repair of the new logic
# The path from the AXI slave's request registers through the clear into the capture took
# its buffers only when the repair could spend area freely. At the repair's default it stopped
# 116 ps short at the slow corner in a trial on release 1.1's top. The new logic is about 0.1%
# of the top's cell area, so 1% of the period is taken to be worth 30% of area.
set eco_area_per_period 30
