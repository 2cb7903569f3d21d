# Own layout checks after the clock tree and routing, and their fail-once test
CLOCK_ODB ?=
ROUTED_ODB ?=
FINAL_ODB ?=

.PHONY: check-clocks check-m7 check-utilisation check-fail-once

check-clocks:
	$(if $(CLOCK_ODB),CLOCK_ODB=$(CLOCK_ODB)) openroad -no_init -exit -threads 2 scripts/check_clocks.tcl

check-m7:
	$(if $(ROUTED_ODB),ROUTED_ODB=$(ROUTED_ODB)) openroad -no_init -exit scripts/check_m7.tcl

check-utilisation:
	$(if $(FINAL_ODB),FINAL_ODB=$(FINAL_ODB)) openroad -no_init -exit scripts/check_utilisation.tcl
	PLACED_ODB=$(or $(FINAL_ODB),$(RESULTS)/6_final.odb) openroad -no_init -exit scripts/count_slvt.tcl

check-fail-once:
	tests/checks/run_fail_once.sh
