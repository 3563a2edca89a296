.PHONY: cts-top grt-top route-top eco-top final-top pictures-top probe-route-top

SLICE_GDS ?= $(CURDIR)/build/omm_slice/results/asap7/omm_slice/base/6_final.gds

cts-top: place-top
	$(call stage,omm_eval,cts,$(top_inputs) $(BUILD)/omm_eval/place.stamp flow/omm_eval/*.tcl,\
	  $(call orfs,omm_eval) do-cts)

# global routing of the placed cells, to judge a placement before the tree
probe-route-top: place-top
	($(call openroad,omm_eval,PROBE_STAGE=3_place,$(CURDIR)/flow/route_probe.tcl))

# global routing goes on past its remaining congestion (flow/omm_eval/config.mk)
grt-top: cts-top
	$(call stage,omm_eval,grt,$(top_inputs) $(BUILD)/omm_eval/cts.stamp flow/omm_eval/*.tcl,\
	  $(call orfs,omm_eval) do-5_1_grt)

route-top: grt-top
	$(call stage,omm_eval,route,$(top_inputs) $(BUILD)/omm_eval/grt.stamp flow/omm_eval/*.tcl,\
	  $(call orfs,omm_eval) do-5_2_route do-5_3_fillcell)

# a repair round on the routed wires, which writes the route stage's result;
# only the nets whose pins changed lose their wires, since a full detailed
# route of the top takes two hours. Extraction has a session of its own,
# since it drops the router's patches. It is not in the build: its route did
# not converge on top 50 (commit bc6324b, runs/omm_eval_route_6.rst), since
# the route stage's global_route wrapper also skips its incremental global
# route, and final-top reads the route stage's database
include flow/omm_eval/eco.mk
eco-top: route-top
	$(call stage,omm_eval,eco,$(top_inputs) $(BUILD)/omm_eval/route.stamp flow/omm_eval/*.tcl flow/omm_eval/eco.mk flow/extract_routed.tcl flow/eco_top.tcl eco/common.tcl,\
	  ($(call openroad,omm_eval,EXTRACT_STAGE=5_3_fillcell,$(CURDIR)/flow/extract_routed.tcl)) && \
	  ($(call openroad,omm_eval,$(TOP_ECO_SETTINGS),$(CURDIR)/flow/eco_top.tcl)))

# the slices' gds joins the merge once the routed slice exists; then the nets
# that carry an instance's name are renamed on the final database, which
# yosys could not read otherwise (flow/omm_eval/rename_nets.tcl)
final-top: route-top
	$(call stage,omm_eval,final,$(top_inputs) $(BUILD)/omm_eval/route.stamp flow/omm_eval/*.tcl $(wildcard $(SLICE_GDS)),\
	  $(call orfs,omm_eval) do-5_route do-5_route.sdc do-finish do-gds && \
	  ($(call openroad,omm_eval,RENAME_DB=$(call results,omm_eval)/6_final.odb,$(CURDIR)/flow/omm_eval/rename_nets.tcl)))

# pictures of the top for runs/: placement, the placer's congestion estimate
# and, once it is routed, the layout, drawn large and then shrunk
top_picture = cd $(FLOW_HOME) && QT_QPA_PLATFORM=offscreen PICTURE_DB=$(call results,omm_eval)/$(1).odb \
	PICTURE_FILE=$(BUILD)/omm_eval/$(2).png PICTURE_WIDTH=2400 $(3) openroad -exit $(CURDIR)/flow/picture.tcl && \
	convert $(BUILD)/omm_eval/$(2).png -resize 800x -colors 16 $(CURDIR)/runs/omm_eval_$(2).png

pictures-top: place-top
	$(call top_picture,3_place,place,)
	$(call top_picture,3_place,congestion,PICTURE_HEATMAP=1)
	if [ -f $(call results,omm_eval)/6_final.odb ]; then $(call top_picture,6_final,layout,PICTURE_LAYOUT=1); fi
