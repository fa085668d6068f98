# Hand-off views of the signed-off tile, collected in one folder with their manifest
HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work

# The final database is named by its absolute path, so make takes its files as they stand and never
# reruns a layout stage for them. HANDOFF_FINAL can name another finished build's flow folder.
HANDOFF_FINAL ?= $(abspath $(FLOW_BUILD))
HANDOFF_REPORT ?= build/signoff/douse_tile/report.json
HANDOFF_TIMING ?= $(dir $(HANDOFF_REPORT))timing

HANDOFF_CORNERS := SS TT FF
HANDOFF_ROLE_SS := slow
HANDOFF_ROLE_TT := typical
HANDOFF_ROLE_FF := fast
HANDOFF_SDC := func scan_shift mbist interfaces
HANDOFF_VIEWS := douse_tile.gds douse_tile.lef douse_tile.v douse_tile_pins.csv $(addsuffix .sdc,$(HANDOFF_SDC)) \
	$(foreach corner,$(HANDOFF_CORNERS),douse_tile_$(corner).lib douse_tile_$(corner).spef)

HANDOFF_OPENROAD = FLOW_BUILD=$(HANDOFF_FINAL) THREADS=$(THREADS) openroad -no_init -no_splash -exit -threads $(THREADS)

.PHONY: handoff handoff-ports handoff-pin-table handoff-bad

handoff: $(HANDOFF)/MANIFEST.csv

$(HANDOFF)/MANIFEST.csv: $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS)) scripts/handoff_manifest.py
	set -o pipefail; python3 scripts/handoff_manifest.py --folder $(HANDOFF) --final $(HANDOFF_FINAL) \
		--report $(HANDOFF_REPORT) --out $@ 2>&1 | tee $(HANDOFF_WORK)/manifest.log

# Abstract with obstructions on M1 to M7 only, and its pin map
$(HANDOFF)/douse_tile.lef: $(HANDOFF_FINAL)/douse_tile.lef $(HANDOFF_FINAL)/6_final.v scripts/handoff_lef.py
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	set -o pipefail; python3 scripts/handoff_lef.py --lef $< --netlist $(HANDOFF_FINAL)/6_final.v --out $@ 2>&1 \
		| tee $(HANDOFF_WORK)/lef_check.log

$(HANDOFF)/douse_tile_pins.csv: $(HANDOFF)/douse_tile.lef scripts/handoff_pinmap.py scripts/handoff_lef.py
	python3 scripts/handoff_pinmap.py --lef $< --csv $@

# GDS as signed off, held to the platform's layer map and to the abstract
$(HANDOFF)/douse_tile.gds: $(HANDOFF_FINAL)/6_final.gds $(HANDOFF_FINAL)/6_final.def $(HANDOFF)/douse_tile.lef \
		scripts/handoff_gds.py
	mkdir -p $(HANDOFF_WORK)
	set -o pipefail; $(PYTHON_EXE) scripts/handoff_gds.py --gds $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(HANDOFF)/douse_tile.lef --def $(HANDOFF_FINAL)/6_final.def 2>&1 | tee $(HANDOFF_WORK)/gds_check.log
	cp $< $@

$(HANDOFF)/douse_tile.v: $(HANDOFF_FINAL)/6_final.v
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/%.sdc: constraints/%.sdc
	mkdir -p $(HANDOFF)
	cp $< $@

# Parasitics: SS is the final stage's own extraction. TT and FF are extracted again from the final
# database, each in a session of its own, and must match it, since the kit's rules hold one RC model.
$(HANDOFF)/douse_tile_SS.spef: $(HANDOFF_FINAL)/6_final.spef
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/douse_tile_%.spef: $(HANDOFF_FINAL)/6_final.odb $(HANDOFF_FINAL)/6_final.spef flow/handoff_spef.tcl flow/load.tcl
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	SPEF_OUT=$@.new $(HANDOFF_OPENROAD) flow/handoff_spef.tcl > $(HANDOFF_WORK)/spef_$*.log 2>&1 \
		|| { tail -n 20 $(HANDOFF_WORK)/spef_$*.log; rm -f $@.new; false; }
	cmp <(grep -v '^\*DATE' $@.new) <(grep -v '^\*DATE' $(HANDOFF_FINAL)/6_final.spef) \
		|| { echo "$* extraction differs from the final stage's"; rm -f $@.new; false; }
	mv $@.new $@

# Timing views, one corner a session
$(HANDOFF)/douse_tile_%.lib: $(HANDOFF_FINAL)/6_final.odb $(HANDOFF)/douse_tile_%.spef flow/views.tcl \
		constraints/func.sdc constraints/interfaces.sdc
	mkdir -p $(HANDOFF_WORK)
	VIEW_CORNER=$(HANDOFF_ROLE_$*) VIEW_OUT=$@ VIEW_SPEF=$(HANDOFF)/douse_tile_$*.spef \
		$(HANDOFF_OPENROAD) flow/views.tcl > $(HANDOFF_WORK)/view_$*.log 2>&1 \
		|| { tail -n 20 $(HANDOFF_WORK)/view_$*.log; rm -f $@; false; }

# The SS view timed in OpenSTA with the signed-off port budgets, against the flat sign-off figures and a
# flat session of our own on the same database, which gives the slack of every port
handoff-ports: $(HANDOFF)/douse_tile_SS.lib $(HANDOFF_WORK)/ports/flat.tsv scripts/handoff_ports.tcl
	set -o pipefail; python3 scripts/handoff_ports.py --lib $< --timing $(HANDOFF_TIMING)/func/SS \
		--report $(HANDOFF_REPORT) --flat $(HANDOFF_WORK)/ports/flat.tsv --work $(HANDOFF_WORK)/ports 2>&1 \
		| tee $(HANDOFF_WORK)/ports.log

$(HANDOFF_WORK)/ports/flat.tsv: $(HANDOFF_FINAL)/6_final.odb $(HANDOFF)/douse_tile_SS.spef scripts/handoff_flat_ports.tcl \
		constraints/func.sdc constraints/interfaces.sdc
	mkdir -p $(HANDOFF_WORK)/ports
	PORTS_FINAL=$(HANDOFF_FINAL) PORTS_SPEF=$(HANDOFF)/douse_tile_SS.spef PORTS_OUT=$@ THREADS=$(THREADS) \
		openroad -no_init -no_splash -exit -threads $(THREADS) scripts/handoff_flat_ports.tcl \
		> $(HANDOFF_WORK)/ports/flat.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/ports/flat.log; rm -f $@; false; }

# Pin table of the integration guide, from the hand-off abstract
handoff-pin-table: $(HANDOFF)/douse_tile.lef
	python3 scripts/handoff_pinmap.py --lef $< --doc doc/integration.rst

# Each hand-off check on a bad input: a folder with an empty and a missing view, an abstract with a pin
# on the wrong edge and a full obstruction on M9, the GDS against that abstract, and sign-off timing
# figures with a line that does not parse
HANDOFF_BAD := tests/cases/handoff_bad

handoff-bad:
	rm -rf $(HANDOFF_WORK)/bad && mkdir -p $(HANDOFF_WORK)/bad/views
	for view in $(HANDOFF_VIEWS); do echo x > $(HANDOFF_WORK)/bad/views/$$view; done
	: > $(HANDOFF_WORK)/bad/views/douse_tile_TT.lib
	rm $(HANDOFF_WORK)/bad/views/douse_tile_FF.spef
	$(call expect_failure,handoff_manifest_bad,python3 scripts/handoff_manifest.py --folder $(HANDOFF_WORK)/bad/views \
		--final $(HANDOFF_WORK)/bad --report $(HANDOFF_WORK)/bad/report.json --out $(HANDOFF_WORK)/bad/MANIFEST.csv,\
		douse_tile_TT.lib douse_tile_FF.spef views report)
	$(call expect_failure,handoff_lef_bad,python3 scripts/handoff_lef.py --lef $(HANDOFF_BAD)/douse_tile.lef,\
		obstructions sides)
	$(call expect_failure,handoff_gds_bad,$(PYTHON_EXE) scripts/handoff_gds.py --gds $(HANDOFF_FINAL)/6_final.gds \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(HANDOFF_BAD)/douse_tile.lef,layers pin+labels outline)
	$(call expect_failure,handoff_ports_bad,python3 scripts/handoff_ports.py --lib $(HANDOFF)/douse_tile_SS.lib \
		--timing $(HANDOFF_BAD) --report $(HANDOFF_REPORT) --flat $(HANDOFF_WORK)/ports/flat.tsv \
		--work $(HANDOFF_WORK)/bad/ports,flat+figures)
