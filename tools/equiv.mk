EQUIV_BUDGET ?= 180

# $(call equiv_reference,folder)
equiv_reference = gatesyn ref --top $(DESIGN) -D DPD_LANES=$(LANES) $(SLOW_LIB_FILES:%=--lib %) \
                  -o $(1)/reference.v --findings $(1)/reference.findings $(RTL_FILES) > $(1)/reference.log 2>&1

# $(call equiv_words,folder[,synthesis folder])
equiv_words = mkdir -p $(1)/inputs && cp $(or $(2),$(BUILD)/synth)/words.v $(1)/inputs/words.v && \
              cp -rl $(or $(2),$(BUILD)/synth)/stages $(1)/inputs/stages

# $(call equiv_job,words rtl or layout,folder,constants,ignored cells[,points to list])
# The checker refuses inputs in its working folder and paths through symbolic
# links, so it runs in the real folder with its inputs in inputs/.
equiv_job = python3 tools/equiv.py job $(1) --top $(DESIGN) --lib $(SLOW_LIB_FILES) --sdc $(SDC_FILE) \
              $(if $(3),--constant $(3)) $(if $(4),--ignore-cell $(4)) $(if $(5),--points $(5)) \
              --budget $(EQUIV_BUDGET) --threads $(THREADS) > $(2)/job.yaml

# $(call equiv_check,folder[,difference])
# Only exit 0 passes, or only exit 1 with the points that differ where a
# difference is expected: 1 is a difference, 2 no answer within the budget.
equiv_check = status=0; (cd "$$(realpath $(1))" && eqcheck --config job.yaml > run.log 2>&1) || status=$$?; \
              python3 tools/equiv.py summary $(1)/report.json --status $$status $(if $(2),--expect $(2))

# $(call equiv_points,folder,register list)
# A sweep that lists the registers whose next state differs. It ends with
# exit 2 by design, and passes only if it left no point undecided.
equiv_points = status=0; (cd "$$(realpath $(1))" && eqcheck --config job.yaml > run.log 2>&1) || status=$$?; \
               python3 tools/equiv.py points $(1)/report.json --status $$status > $(2)
