# Probe of the boundary's driving cell on the clock ports: each corner's
# model written with and without it (flow/probe_clock_drive.tcl), and the
# difference by kind of arc (flow/probe_clock_drive.py). PROBE_FLOW names the
# database; the figures of record are in runs/clock_drive_probe.txt.
PROBE_FLOW ?= $(FLOW_DIR)
PROBE_DIR ?= $(CHECKS_BUILD)/probe_clock_drive
PROBE_THREADS ?= 8

.PHONY: probe-clock-drive
probe-clock-drive:
	mkdir -p $(PROBE_DIR)
	pids=; for corner in slow typical fast; do for drive in buf_2 none; do \
	    FLOW_DIR=$(PROBE_FLOW) THREADS=$(PROBE_THREADS) PROBE_CORNER=$$corner PROBE_CLOCK_DRIVE=$$drive \
	    PROBE_OUT=$(PROBE_DIR)/$$corner.$$drive.lib $(OPENROAD) -log $(PROBE_DIR)/$$corner.$$drive.log \
	        flow/probe_clock_drive.tcl > /dev/null & pids="$$pids $$!"; \
	done; done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status != 0 ]; then tail -n 5 $(PROBE_DIR)/*.log; exit 1; fi
	echo "# made by make probe-clock-drive (flow/probe_clock_drive.tcl, flow/probe_clock_drive.py) on $(PROBE_FLOW)/final.odb"
	for corner in slow typical fast; do \
	    python3 flow/probe_clock_drive.py $$corner $(PROBE_DIR)/$$corner.buf_2.lib $(PROBE_DIR)/$$corner.none.lib || exit 1; \
	done
