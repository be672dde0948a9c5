# Own simulation checks: four-state reset on the RTL, scan shift on each level's routed database

SCAN_LEVELS := mau_stage mau_hub mau_top

.PHONY: four-state $(addprefix scan-shift-,$(SCAN_LEVELS))

four-state:
	scripts/four_state.sh

scan-shift-mau_stage: final-mau_stage
	scripts/scan_shift.sh mau_stage

scan-shift-mau_hub: final-mau_hub
	scripts/scan_shift.sh mau_hub

# The top runs with both partitions' netlists, through all of its scan ports
scan-shift-mau_top: final-mau_stage final-mau_hub route-mau_top
	scripts/scan_shift.sh mau_top
