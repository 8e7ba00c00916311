include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ECO REVISION
# The outdoor-cabinet stepping starts from the base's routed database and writes a flow
# variant of its own. Its constraints are the base's with the ECO's settings read after them.
export FLOW_VARIANT = eco
export UBR_ECO_SDC_FILE = $(PROJECT_DIR)/constraints/eco/ubr_eco.sdc

# REPAIR
# The round times every corner on one extraction of typical wire values. At sign-off the slow
# corner's wires carry 12% more capacitance and the fast corner's 12% less (sign-off run 5:
# 914.8, 816.8 and 718.8 pF), so transitions are repaired 15% under 0.8 ns, and hold 30 ps
# past the 60 ps uncertainty, against the 25 ps by which the round read the fast corner's
# worst hold end better than sign-off did.
export UBR_ECO_HOLD_MARGIN = 0.03
export UBR_ECO_SLEW_MARGIN = 15
export UBR_ECO_CAP_MARGIN = 5
