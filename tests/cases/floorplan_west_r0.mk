include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/omm_slice/config.mk

# bad input for the floorplan check: the west column unmirrored, so that its
# pins face the die edge
export WEST_COLUMN_ORIENTATION = R0
