# xor of a metal-only change of the top against its base layout. the changed gds is given on the command
# line, as XOR_CHANGED, with the list of changed layers written beside it.
XOR_BASE := $(BUILD)/exu_top/final/exu_top.gds
XOR_CHANGED ?=
XOR_THREADS := 4

# the kit's lef/def layer map names the def's regions and placement blockages without a number, so the
# reader gives them a free number of its own, 31/0. it holds the top's pick region and the blockage of exu_thread.
xor = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(PYTHON_EXE) scripts/gds_xor.py --threads $(XOR_THREADS) \
  --layer 31/0=REGIONS_PLACEMENT_BLK

.PHONY: gds-xor gds-xor-bad
gds-xor: $(BUILD)/exu_top/final/gds.done
	test -n "$(XOR_CHANGED)" || { echo "FAIL: give the changed gds as XOR_CHANGED"; exit 1; }
	$(xor) $(XOR_BASE) $(XOR_CHANGED) $(basename $(XOR_CHANGED))_changed_layers.csv

# a copy of the base with one spare cell moved by one placement site along its row must fail on base layers
XOR_BAD := $(BUILD)/gds_xor_bad
XOR_BAD_INSTANCE := spare_g00_ao21_0
XOR_BAD_STEP_UM := 0.054

define move_instance
import sys
import klayout.db as db

source, target, name, step = sys.argv[1:]
layout = db.Layout()
layout.read(source)
found = [instance for instance in layout.top_cell().each_inst() if instance.property(1) == name]
if len(found) != 1:
    sys.exit("FAIL: %d instances named %s in %s" % (len(found), name, source))
found[0].transform(db.DCplxTrans(float(step), 0))
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(target, save)
print("moved", name, found[0].cell.name, "by", step, "um")
endef
export move_instance

$(XOR_BAD)/pass: $(BUILD)/exu_top/final/gds.done scripts/gds_xor.py flow/gds_xor.mk
	@mkdir -p $(@D)
	rm -f $@
	$(PYTHON_EXE) -c "$$move_instance" $(XOR_BASE) $(XOR_BAD)/exu_top.gds $(XOR_BAD_INSTANCE) $(XOR_BAD_STEP_UM)
	$(xor) $(XOR_BASE) $(XOR_BAD)/exu_top.gds $(XOR_BAD)/changed_layers.csv > $(XOR_BAD)/xor.log 2>&1; \
	  status=$$?; cat $(XOR_BAD)/xor.log; \
	  test $$status -eq 1 || { echo "FAIL: the xor ended with status $$status, not 1"; exit 1; }
	grep -q '^FAIL: base layer ' $(XOR_BAD)/xor.log || { echo "FAIL: no base layer differs"; exit 1; }
	! grep '^FAIL:' $(XOR_BAD)/xor.log | grep -v '^FAIL: base layer ' || { echo "FAIL: the xor failed for another reason"; exit 1; }
	test ! -e $(XOR_BAD)/changed_layers.csv || { echo "FAIL: a layer list was written on a failure"; exit 1; }
	touch $@

gds-xor-bad: $(XOR_BAD)/pass
