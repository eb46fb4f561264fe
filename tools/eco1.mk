# Metal revision 1 on the routed release 1.2 base, as the variant eco1, driven with laypnr
#
# make -f tools/eco1.mk eco1-fix

ECO1_RESULTS = $(PNR_WORK)/results/ihp-sg13g2/rbd_top/eco1

# The fix stage: the spare cells' edits, then the route of the touched nets alone, then
# the flow's final report and GDS of the variant. It starts from the timing ECO's
# database, the layout that the base's sign-off reads.
.PHONY: eco1-fix eco1-edit eco1-route
eco1-edit:
	rm -rf $(ECO1_RESULTS)
	mkdir -p $(ECO1_RESULTS)
	cp $(PNR_ECO_RESULTS)/1_2_yosys.v $(PNR_ECO_RESULTS)/1_2_yosys.sdc $(PNR_ECO_RESULTS)/6_final.odb \
	  $(PNR_ECO_RESULTS)/6_final.sdc $(ECO1_RESULTS)/
	$(call pnr_run,eco/fix.tcl,6_eco1_fix) FLOW_VARIANT=eco1

eco1-route:
	$(call pnr_run,eco/route.tcl,6_eco1_route) FLOW_VARIANT=eco1
	$(PNR_ORFS) FLOW_VARIANT=eco1 do-6_report do-gds

eco1-fix: eco1-edit
	$(MAKE) --no-print-directory eco1-route
