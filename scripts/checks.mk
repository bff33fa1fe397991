# =============================================================================
# checks.mk
# Own checks: floorplan, scan, four-state, flat timing, targets
# =============================================================================

CHECK_REPOSITORY := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECK_BUILD      ?= $(CHECK_REPOSITORY)/build/checks
CHECK_THREADS    ?= 3
CHECK_PYTHON     ?= python3
CHECK_OPENROAD   ?= openroad -python -no_splash -exit

# =============================================================================
# Inputs
# =============================================================================

# Scan chains are traced in the final database once it exists, else in the
# placed one
CHECK_LANE_DB     ?= $(firstword $(wildcard $(CHECK_REPOSITORY)/build/lane/final.odb) $(CHECK_REPOSITORY)/build/lane/7_place.odb)
CHECK_TOP_DB      ?= $(firstword $(wildcard $(CHECK_REPOSITORY)/build/top/final.odb) $(CHECK_REPOSITORY)/build/top/7_place.odb)

# Flat timing and the targets take the final views only. The parasitics are
# those that sign-off extracts; {corner} is SS or FF.
CHECK_LANE_FINAL  ?= $(CHECK_REPOSITORY)/build/lane/final.odb
CHECK_TOP_FINAL   ?= $(CHECK_REPOSITORY)/build/top/final.odb
CHECK_LANE_NETLIST ?= $(CHECK_REPOSITORY)/build/lane/final.v
CHECK_TOP_NETLIST ?= $(CHECK_REPOSITORY)/build/top/final.v
CHECK_LANE_SPEF   ?= $(CHECK_REPOSITORY)/build/signoff/egret_lane/parasitics/{corner}.spef
CHECK_TOP_SPEF    ?= $(CHECK_REPOSITORY)/build/signoff/egret_cdr/parasitics/{corner}.spef

# =============================================================================
# Targets
# =============================================================================

.PHONY: checks check-floorplan-top check-scan-lane check-scan-top check-xprop check-flat-timing \
  check-targets

checks: check-floorplan-top check-xprop check-scan-lane check-scan-top check-flat-timing check-targets

# The final database is routed, so its wires are held to the layers as well
check-floorplan-top:
	cd $(CHECK_REPOSITORY) && $(CHECK_OPENROAD) scripts/check_floorplan_top.py --routed $(CHECK_TOP_FINAL)

check-scan-lane:
	cd $(CHECK_REPOSITORY) && TMPDIR=/tmp $(CHECK_PYTHON) scripts/check_scan.py lane \
	  --database $(CHECK_LANE_DB) --out $(CHECK_BUILD)/scan_lane

check-scan-top:
	cd $(CHECK_REPOSITORY) && TMPDIR=/tmp $(CHECK_PYTHON) scripts/check_scan.py top \
	  --database $(CHECK_TOP_DB) --lane-database $(CHECK_LANE_DB) --out $(CHECK_BUILD)/scan_top

check-xprop:
	cd $(CHECK_REPOSITORY) && XPROP_BUILD=$(CHECK_BUILD)/xprop scripts/check_xprop.sh

check-flat-timing:
	cd $(CHECK_REPOSITORY) && $(CHECK_PYTHON) scripts/check_flat_timing.py \
	  --lane-netlist $(CHECK_LANE_NETLIST) --top-netlist $(CHECK_TOP_NETLIST) \
	  --lane-spef '$(CHECK_LANE_SPEF)' --top-spef '$(CHECK_TOP_SPEF)' \
	  --out $(CHECK_BUILD)/flat_timing --threads $(CHECK_THREADS)

check-targets:
	cd $(CHECK_REPOSITORY) && $(CHECK_PYTHON) scripts/check_targets.py \
	  --lane-db $(CHECK_LANE_FINAL) --top-db $(CHECK_TOP_FINAL) \
	  --lane-netlist $(CHECK_LANE_NETLIST) --top-netlist $(CHECK_TOP_NETLIST) \
	  --lane-spef '$(CHECK_LANE_SPEF)' --top-spef '$(CHECK_TOP_SPEF)' \
	  --out $(CHECK_BUILD)/targets --threads $(CHECK_THREADS)
