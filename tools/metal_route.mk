# -----------------------------------------------------------------------------
# metal_route.mk  Router options of the metal-only ECO
# -----------------------------------------------------------------------------

# No diode may be added, so laypnr's router bridges antennas on metal alone,
# and it skips its own timing of the held layout
export FLOW_ECO_ROUTE_OPTIONS := -bridge_antennas -no_timing
