# House tools' options for the functional ECO of release 1.1 (mk/eco_layout.mk)

# The hold repair pads only ends under the margin, as in the timing ECO (flow.mk)
FUNCTIONAL_ECO_TOOL_ARGS = ECO_HOLD_REPAIR_ARGS=-hold_missed_only
