# global-route overflow of a level as its route stage saved it, after the repair on global routes. the
# target has no prerequisites, so that a measure reads what the build folder holds and never starts a
# route stage. the routed database can't stand in, because the router holds no global route for a
# drawn net, and its guides are those of the route stage's database.
.PHONY: route-overflow
route-overflow: route-overflow-exu_top route-overflow-exu_thread

route-overflow-%:
	@OVERFLOW_DATABASE=$(BUILD)/$*/global_route.odb OVERFLOW_LABEL="route stage" OVERFLOW_FOLDER=$(BUILD)/$* \
	  $(PNR) $(PNR_FLAGS) -threads $(PNR_THREADS) -exit tools/route_overflow.tcl \
	  > $(BUILD)/$*/route_overflow.log 2>&1 || { tail -n 20 $(BUILD)/$*/route_overflow.log; exit 1; }
	@grep '^overflow ' $(BUILD)/$*/route_overflow.log
