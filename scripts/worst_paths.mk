WORST_PATHS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PYTHON ?= python3

WORST_PATHS_SIGNOFF ?= build/signoff/nutmeg_fre
WORST_PATHS_OUT ?= build/worst_paths.rst
WORST_PATHS_TITLE ?= Worst paths of $(notdir $(abspath $(WORST_PATHS_SIGNOFF)))
WORST_PATHS_WORK ?= $(WORST_PATHS_ROOT)/build/worst_paths_bad
WORST_PATHS = $(PYTHON) $(WORST_PATHS_ROOT)/scripts/worst_paths.py

# excerpts of the worst setup and hold paths of a finished sign-off
.PHONY: worst-paths worst-paths-bad
worst-paths:
	$(WORST_PATHS) $(WORST_PATHS_SIGNOFF) $(WORST_PATHS_OUT) --title "$(WORST_PATHS_TITLE)"

# the copies link to the sign-off's files; a changed report is unlinked first,
# so that the sign-off folder itself is never written
worst-paths-bad:
	@rm -rf $(WORST_PATHS_WORK)
	@set -e; for case in missing:"setup.rpt is missing" cut:"setup.rpt path [0-9]*: data arrival" \
		short:"endpoint table's worst"; do \
		name=$${case%%:*}; reason=$${case#*:}; folder=$(WORST_PATHS_WORK)/$$name; \
		mkdir -p $$folder; \
		ln -s $(abspath $(WORST_PATHS_SIGNOFF))/report.json $$folder/report.json; \
		cp -rs $(abspath $(WORST_PATHS_SIGNOFF))/timing $$folder/timing; \
		report=$$folder/timing/func/SS/setup.rpt; original=$$(readlink $$report); rm $$report; \
		case $$name in \
			cut) head -n 40 $$original > $$report ;; \
			short) awk '/^Startpoint:/ { paths++ } paths <= 3' $$original > $$report ;; \
		esac; \
		if $(WORST_PATHS) $$folder $$folder.rst --title "$$name" > $$folder.log 2>&1; then \
			echo "worst_paths passed a sign-off with a bad setup report ($$name)"; exit 1; \
		fi; \
		grep -q "^FAIL .*$$reason" $$folder.log || \
			{ echo "worst_paths did not report '$$reason' ($$name)"; cat $$folder.log; exit 1; }; \
		test ! -e $$folder.rst || { echo "worst_paths wrote $$folder.rst although it failed ($$name)"; exit 1; }; \
		grep "^FAIL" $$folder.log; \
	done
	@echo "worst_paths failed on every bad sign-off folder, as it must"
