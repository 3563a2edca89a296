.PHONY: cts-slice grt-slice route-slice eco-slice final-slice views-slice signoff-slice pictures-slice

cts-slice: place-slice
	$(call stage,omm_slice,cts,$(slice_inputs) $(BUILD)/omm_slice/place.stamp flow/omm_slice/*.tcl,\
	  $(call orfs,omm_slice) do-cts)

grt-slice: cts-slice
	$(call stage,omm_slice,grt,$(slice_inputs) $(BUILD)/omm_slice/cts.stamp flow/omm_slice/*.tcl,\
	  $(call orfs,omm_slice) do-5_1_grt)

route-slice: grt-slice
	$(call stage,omm_slice,route,$(slice_inputs) $(BUILD)/omm_slice/grt.stamp flow/omm_slice/*.tcl,\
	  $(call orfs,omm_slice) do-5_2_route do-5_3_fillcell)

# a repair round on the routed database with its extracted wires, which
# writes the route stage's result that the final stage reads; extraction has
# a session of its own, since it drops the router's patches from the database
eco-slice: route-slice
	$(call stage,omm_slice,eco,$(slice_inputs) $(BUILD)/omm_slice/route.stamp flow/omm_slice/*.tcl flow/extract_routed.tcl flow/eco_route.tcl,\
	  ($(call openroad,omm_slice,EXTRACT_STAGE=5_3_fillcell,$(CURDIR)/flow/extract_routed.tcl)) && \
	  ($(call openroad,omm_slice,,$(CURDIR)/flow/eco_route.tcl)))

# drivers still over the slew limit take a faster flavour of their cell
# between the flow's fill and final steps, which needs no new wires; the
# final report reads the extracted parasitics one corner a session, as
# sign-off does, since the flow's own report reads them once for every corner
final-slice: eco-slice
	$(call stage,omm_slice,final,$(slice_inputs) $(BUILD)/omm_slice/eco.stamp flow/omm_slice/*.tcl flow/extract_routed.tcl flow/slew_swap.tcl flow/report_routed.tcl,\
	  $(call orfs,omm_slice) do-6_1_fill do-6_1_fill.sdc && \
	  ($(call openroad,omm_slice,EXTRACT_STAGE=6_1_fill,$(CURDIR)/flow/extract_routed.tcl)) && \
	  ($(call openroad,omm_slice,SWAP_STAGE=6_1_fill,$(CURDIR)/flow/slew_swap.tcl)) && \
	  $(call orfs,omm_slice) do-6_final.sdc do-6_report elapsed do-gds && \
	  for corner in slow typical fast; do \
	    ($(call openroad,omm_slice,SIGNOFF_MODE=func REPORT_STAGE=6_final REPORT_CORNER=$$corner,$(CURDIR)/flow/report_routed.tcl)) || exit 1; \
	  done)

views-slice: abstract-slice

signoff-slice: final-slice views-slice
	signoff run signoff/omm_slice.toml --out $(BUILD)/signoff/omm_slice

# pictures of the routed slice and of a fresh global route's congestion, for runs/
pictures-slice: final-slice
	($(call openroad,omm_slice,QT_QPA_PLATFORM=offscreen PICTURE_DB=$(call results,omm_slice)/6_final.odb PICTURE_WIRES=1 \
	  PICTURE_FILE=$(BUILD)/omm_slice/routed.png PICTURE_WIDTH=1200,$(CURDIR)/flow/picture.tcl))
	($(call openroad,omm_slice,QT_QPA_PLATFORM=offscreen PICTURE_DB=$(call results,omm_slice)/6_final.odb PICTURE_CONGESTION=1 \
	  PICTURE_FILE=$(BUILD)/omm_slice/congestion.png PICTURE_WIDTH=1200,$(CURDIR)/flow/picture.tcl))
	convert $(BUILD)/omm_slice/routed.png -resize 400x -colors 16 runs/omm_slice_routed.png
	convert $(BUILD)/omm_slice/congestion.png -resize 400x -colors 16 runs/omm_slice_congestion.png
