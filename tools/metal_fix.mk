# Metal-only fix on the routed base, as the variant METAL_FIX, driven with laypnr
#
# make metal-fix METAL_FIX=fix1 METAL_FIX_EDITS=eco/fix1.tcl

METAL_FIX ?= fix1
METAL_FIX_EDITS ?=
FIX_RESULTS = $(PNR_WORK)/results/ihp-sg13g2/rbd_top/$(METAL_FIX)

# The fix stage: the spare cells' edits, which write 6_$(METAL_FIX)_edit.odb and the list
# $(METAL_FIX)_touched.txt, then the route of the touched nets alone, then the flow's final
# report and GDS of the variant. It starts from the timing ECO's database, the layout that
# the base's sign-off reads.
.PHONY: metal-fix metal-fix-edit metal-fix-route
metal-fix-edit:
	test -n "$(METAL_FIX_EDITS)" || { echo "metal-fix: METAL_FIX_EDITS names no edit script"; exit 1; }
	rm -rf $(FIX_RESULTS)
	mkdir -p $(FIX_RESULTS)
	cp $(PNR_ECO_RESULTS)/1_2_yosys.v $(PNR_ECO_RESULTS)/1_2_yosys.sdc $(PNR_ECO_RESULTS)/6_final.odb \
	  $(PNR_ECO_RESULTS)/6_final.sdc $(FIX_RESULTS)/
	$(call pnr_run,$(METAL_FIX_EDITS),6_$(METAL_FIX)_edit) FLOW_VARIANT=$(METAL_FIX) METAL_FIX=$(METAL_FIX)

metal-fix-route:
	$(call pnr_run,flow/metal_fix_route.tcl,6_$(METAL_FIX)_route) FLOW_VARIANT=$(METAL_FIX) METAL_FIX=$(METAL_FIX)
	$(PNR_ORFS) FLOW_VARIANT=$(METAL_FIX) do-6_report do-gds

metal-fix: metal-fix-edit
	$(MAKE) --no-print-directory metal-fix-route
