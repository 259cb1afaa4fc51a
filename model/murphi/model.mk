# protocol models, run outside CI with `make model`

MODEL_SRC := model/murphi
MODEL_OUT := build/model
MODEL_TIMEOUT := 300
RUMUR_FLAGS := --threads 2 --deadlock-detection off
MODEL_CFLAGS := -O2 -mcx16

# each run is one model with some constants overridden
MODEL_RUNS := messages_mesh messages_reset messages_lines messages_paired messages_paired_seq messages_loads pipeline_lines pipeline_seq pipeline_live pipeline_spec

messages_mesh_SRC := are_messages.m
messages_mesh_SET := TILES=4 ROUNDS=2 LINES=1 GENS=1 SHARE=1 ENTRIES=2 BARRIER=false CORE_RESET=false

messages_reset_SRC := are_messages.m
messages_reset_SET := TILES=2 ROUNDS=1 LINES=1 GENS=2 SHARE=2 ENTRIES=2 BARRIER=true CORE_RESET=true

# the end-to-end credit deadlock with the paired partial off
messages_lines_SRC := are_messages.m
messages_lines_SET := TILES=2 ROUNDS=1 LINES=2 GENS=1 SHARE=1 ENTRIES=2 BARRIER=false CORE_RESET=false COMMON_ORDER=true

messages_paired_SRC := are_messages.m
messages_paired_SET := TILES=2 ROUNDS=1 LINES=2 GENS=1 SHARE=1 ENTRIES=2 BARRIER=false CORE_RESET=false COMMON_ORDER=true PAIRED=true

messages_paired_seq_SRC := are_messages.m
messages_paired_seq_SET := TILES=2 ROUNDS=1 LINES=2 GENS=2 SHARE=1 ENTRIES=2 BARRIER=false CORE_RESET=false COMMON_ORDER=true PAIRED=true

# three loads fill each router buffer before either tile sends
messages_loads_SRC := are_messages.m
messages_loads_SET := TILES=2 ROUNDS=1 LINES=3 GENS=1 SHARE=1 ENTRIES=2 BARRIER=false CORE_RESET=false COMMON_ORDER=true PAIRED=true

pipeline_lines_SRC := are_pipeline.m
pipeline_lines_SET := LINES=2 GENS=1 PROGRESS=false

pipeline_seq_SRC := are_pipeline.m
pipeline_seq_SET := LINES=1 GENS=2 PROGRESS=false

# the flag write as the specification words it today (current and next)
pipeline_spec_SRC := are_pipeline.m
pipeline_spec_SET := LINES=1 GENS=2 PROGRESS=false PARK_BY_SEQ=false

pipeline_live_SRC := are_pipeline.m
pipeline_live_SET := LINES=1 GENS=1 PROGRESS=true

.PHONY: model $(addprefix model-,$(MODEL_RUNS))

model: $(addprefix model-,$(MODEL_RUNS))
	@cd $(MODEL_OUT) && for run in $(MODEL_RUNS); do printf '%-16s ' $$run; tail -n 1 $$run.result; done
	@! grep -q FAIL $(addprefix $(MODEL_OUT)/,$(addsuffix .result,$(MODEL_RUNS)))

# a run passes only on the checker's own "No error found" before the time-out
$(addprefix model-,$(MODEL_RUNS)): model-%: $(MODEL_SRC)/are_messages.m $(MODEL_SRC)/are_pipeline.m
	@mkdir -p $(MODEL_OUT)
	@command -v rumur >/dev/null || { echo "rumur is not installed (apt package rumur)"; exit 1; }
	sed $(foreach s,$($*_SET),-e 's/^  $(word 1,$(subst =, ,$(s))): .*;/  $(word 1,$(subst =, ,$(s))): $(word 2,$(subst =, ,$(s)));/') \
	    $(MODEL_SRC)/$($*_SRC) > $(MODEL_OUT)/$*.m
	@for s in $($*_SET); do grep -q "^  $${s%%=*}: $${s#*=};" $(MODEL_OUT)/$*.m || { echo "constant $$s not set"; exit 1; }; done
	rumur $(RUMUR_FLAGS) --output $(MODEL_OUT)/$*.c $(MODEL_OUT)/$*.m
	$(CC) $(MODEL_CFLAGS) -o $(MODEL_OUT)/$* $(MODEL_OUT)/$*.c -lpthread
	@cd $(MODEL_OUT) && start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) ./$* > $*.log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(sed -n 's/^\t\([0-9]*\) states, .*/\1/p' $*.log); \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $*.log; then \
	    echo "PASS $$states states in $$seconds s" > $*.result; \
	  elif [ $$status -eq 124 ]; then \
	    echo "FAIL time-out after $$seconds s" > $*.result; \
	  else \
	    echo "FAIL $$(grep -m 1 'Assertion failed\|violated\|undefined value' $*.log | sed 's/^\t*//') (see $(MODEL_OUT)/$*.log)" > $*.result; \
	  fi; \
	  cat $*.result
