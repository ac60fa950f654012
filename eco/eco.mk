# Release 1.1 is a functional ECO of release 1.0. The RTL, testbench, bench inputs and reference model of 1.0
# stay as they are in this tree, and eco/release_1_1.patch holds the change. The patch is applied to a copy of
# the tracked files in $(ECO)/src, which builds and signs off in its own folder with signoff/gansu_roc_1_1.toml.
# The copy is refreshed by content, so its flow stages rerun only where an input changed.
ECO := build/eco
ECO_PATCH := eco/release_1_1.patch
ECO_CONFIG := signoff/gansu_roc_1_1.toml
ECO_MAKE = $(MAKE) --no-print-directory -C $(ECO)/src CONFIG=$(ECO_CONFIG)
# what the patch may touch, and the base of eco-diff
ECO_PATCHED := rtl tb model tests/cases/generate.py design.json constraints signoff/gansu_roc.common.toml

.PHONY: eco-src eco-diff eco-signoff eco-release

eco-src:
	rm -rf $(ECO)/next
	mkdir -p $(ECO)/next $(ECO)/build
	git ls-files -z | xargs -0 cp --parents -t $(ECO)/next
	patch -p1 -s --forward --no-backup-if-mismatch -d $(ECO)/next < $(ECO_PATCH)
	cd $(ECO)/next && python3 tests/cases/generate.py > /dev/null
	rsync -a -c --delete --exclude /build $(ECO)/next/ $(ECO)/src/
	ln -sfn ../build $(ECO)/src/build
	rm -rf $(ECO)/next

# after editing the copy, the patch again from its difference with this tree
eco-diff:
	rm -rf $(ECO)/diff
	mkdir -p $(ECO)/diff
	ln -s $(CURDIR) $(ECO)/diff/a
	ln -s $(abspath $(ECO)/src) $(ECO)/diff/b
	cd $(ECO)/diff && for path in $(ECO_PATCHED); do diff -ruN a/$$path b/$$path; done > $(CURDIR)/$(ECO_PATCH); \
	  test $$? -le 1
	rm -rf $(ECO)/diff

# The frozen check compares the layout of 1.1 with the floorplan of 1.0 (ports, pad pins and outline), so
# sign-off builds 1.0 here up to its floorplan first.
eco-signoff eco-release: eco-src $(FLOW_OUT)/2_floorplan.odb
	mkdir -p $(ECO)/build/frozen
	cp $(FLOW_OUT)/2_floorplan.odb $(ECO)/build/frozen/2_floorplan.odb
	$(ECO_MAKE) $(@:eco-%=%)

# any other target of the copy, for example eco-checks, eco-bench, eco-place or eco-prove
eco-%: eco-src
	$(ECO_MAKE) $*
