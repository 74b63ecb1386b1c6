# the project's own sign-off scripts, for what the sign-off command does not measure

OWN_DB ?= $(BUILD)/final.odb

.PHONY: own-checks scan-shift gl-mbist four-state current-density sram-seam antenna-strict antenna-probe

own-checks: scan-shift gl-mbist four-state current-density sram-seam antenna-strict

scan-shift:
	scripts/scan_shift/run.sh $(OWN_DB)

gl-mbist:
	scripts/gl_mbist/run.sh $(OWN_DB)

four-state:
	scripts/four_state/run.sh $(BUILD)/synth.v

# the IR analysis gives each segment's current, and the power analysis each instance's own,
# both of the build that OWN_DB belongs to
current-density:
	signoff run signoff/santolina_corr.toml -D build=$(BUILD) --only ir,power --out $(BUILD)/ownchecks/ir
	openroad -python -exit scripts/current_density.py $(OWN_DB) $(BUILD)/ownchecks/ir/ir $(BUILD)/ownchecks/ir/power/instances.tsv

# the kit's DRC on two SRAMs back to back at the floorplan's seam
sram-seam:
	scripts/sram_seam/run.sh

# the kit's antenna deck, made strict, on the final GDS with the SRAMs' and pad cells' own
# metal and gates; the probe shows it failing on a gate without a diode
antenna-strict:
	scripts/antenna_strict/run.sh $(BUILD)/final.gds santolina_corr $(OWN_DB)

antenna-probe:
	ANTENNA_OUT=$(CI_OUT)/antenna_probe scripts/antenna_strict/run.sh --probe
