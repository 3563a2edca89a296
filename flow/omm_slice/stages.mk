.PHONY: cts-slice grt-slice route-slice final-slice views-slice signoff-slice pictures-slice

cts-slice: place-slice
	$(call stage,omm_slice,cts,$(slice_inputs) $(BUILD)/omm_slice/place.stamp flow/omm_slice/*.tcl,\
	  $(call orfs,omm_slice) do-cts)

grt-slice: cts-slice
	$(call stage,omm_slice,grt,$(slice_inputs) $(BUILD)/omm_slice/cts.stamp flow/omm_slice/*.tcl,\
	  $(call orfs,omm_slice) do-5_1_grt)

route-slice: grt-slice
	$(call stage,omm_slice,route,$(slice_inputs) $(BUILD)/omm_slice/grt.stamp flow/omm_slice/*.tcl,\
	  $(call orfs,omm_slice) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# the final report reads the extracted parasitics one corner a session, as
# sign-off does, since the flow's own report reads them once for every corner
final-slice: route-slice
	$(call stage,omm_slice,final,$(slice_inputs) $(BUILD)/omm_slice/route.stamp flow/omm_slice/*.tcl flow/report_routed.tcl,\
	  $(call orfs,omm_slice) do-finish do-gds && \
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
