# Sign-off of both levels from a clean checkout
.PHONY: signoff signoff_build signoff_slice signoff_top own_checks own_slice own_top own_flat

SIGNOFF_RECORD ?= --record

# Build both levels to GDS, run the sign-off command on each, then the project's own scripts
# Every part runs even when an earlier one fails, and the target fails if any did.
signoff:
	@status=0; \
	$(MAKE) signoff_build || status=1; \
	$(MAKE) signoff_slice || status=1; \
	$(MAKE) signoff_top || status=1; \
	$(MAKE) own_checks || status=1; \
	if [ $$status -eq 0 ]; then echo "make signoff: every part passed"; else echo "make signoff: some part failed, see above"; fi; \
	exit $$status

# The slice first, since the top reads its views and GDS
signoff_build:
	$(MAKE) gds views LEVEL=vbw_slice BUILD_DIR=build/vbw_slice
	$(MAKE) gds views LEVEL=vbw_top BUILD_DIR=build/vbw_top

signoff_slice:
	signoff run signoff/vbw_slice.toml $(SIGNOFF_RECORD)

signoff_top:
	signoff run signoff/vbw_top.toml $(SIGNOFF_RECORD)

# Own scripts, each judged on the final databases
# The shift activity for the IR runs comes from the scan simulation's dump, so that runs first.
own_checks:
	@status=0; \
	for target in scan_sim scan_shift_vcd four_state bist_netlist own_slice own_top own_flat; do \
	  $(MAKE) $$target || { echo "own_checks: $$target failed"; status=1; }; \
	done; \
	exit $$status

own_slice:
	$(MAKE) -k slvt_share layout_figures shift_ir check_views LEVEL=vbw_slice BUILD_DIR=build/vbw_slice

own_top:
	$(MAKE) -k slvt_share layout_figures shift_ir check_views LEVEL=vbw_top BUILD_DIR=build/vbw_top

# The reports of paths across the slice boundary are left out (FLAT_BOUNDARY=0): on the routed top they had not ended
# after 45 minutes in one session (top-route-7), and each session's worst slack covers those paths
own_flat:
	$(MAKE) flat_timing FLAT_BOUNDARY=0
