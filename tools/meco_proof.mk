# Proof of the nets found by function for release 1.3 (gatesyn ref and eqcheck)
# The cones of the candidates and their intended functions are compared output by output, in
# one combinational job. Refuted candidates are dropped and the job runs again, until it
# passes; an undecided run fails.

MECO_PROOF_DIR = $(realpath $(BUILD))/$(MECO_LEVEL)/proof
MECO_PROOF_ROUNDS ?= 12

$(MECO_DIR)/proved.json: $(MECO_DIR)/nets.json scripts/meco_proof.py
	rm -rf $(MECO_PROOF_DIR)
	mkdir -p $(MECO_PROOF_DIR)/in
	proof="$(PYTHON) scripts/meco_proof.py $(LP_DIR)/final.v --nets $< --liberty $(SS_LIBERTY) \
	  --out $(MECO_PROOF_DIR)/in --dropped $(MECO_PROOF_DIR)/dropped.json"; \
	for round in $$(seq 1 $(MECO_PROOF_ROUNDS)); do \
	  $$proof > $(MECO_PROOF_DIR)/cones_$$round.log || { cat $(MECO_PROOF_DIR)/cones_$$round.log; exit 1; }; \
	  cp $(MECO_PROOF_DIR)/in/reference.v $(MECO_PROOF_DIR)/reference.sv; \
	  $(SYNTH_TOOL) ref --top meco_nets -o $(MECO_PROOF_DIR)/in/ref.v $(MECO_PROOF_DIR)/reference.sv \
	    > $(MECO_PROOF_DIR)/ref.log 2>&1 || { tail -5 $(MECO_PROOF_DIR)/ref.log; exit 1; }; \
	  rm $(MECO_PROOF_DIR)/in/reference.v; \
	  printf '%s\n' "input_paths: [in/ref.v, in/cones.v]" "verilog_design1_top: meco_nets" \
	    "verilog_design2_top: meco_nets" "liberty_files: $(call yaml_list,$(SS_LIBERTY))" "mode: strict" \
	    "coarse_cells: true" "threads: $(THREADS)" "budget_wall_s: 300" "report_json: report_$$round.json" \
	    "log_file: eqcheck_$$round.log" > $(MECO_PROOF_DIR)/job.yaml; \
	  (cd $(MECO_PROOF_DIR) && $(EQUIV_TOOL) --config job.yaml > eqcheck_$$round.out 2>&1); status=$$?; \
	  tail -1 $(MECO_PROOF_DIR)/eqcheck_$$round.out; \
	  if [ $$status -eq 0 ]; then \
	    $$proof --proved $@; exit $$?; \
	  elif [ $$status -eq 1 ]; then \
	    $$proof --refuted $(MECO_PROOF_DIR)/report_$$round.json || exit 1; \
	  else \
	    echo "meco proof: no answer in round $$round"; exit 1; \
	  fi; \
	done; \
	echo "meco proof: still refuted after $(MECO_PROOF_ROUNDS) rounds"; exit 1
