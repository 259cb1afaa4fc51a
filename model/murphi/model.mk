# protocol models, run outside CI with `make model`

MODEL_SRC := model/murphi
MODEL_OUT := build/model
MODEL_TIMEOUT := 300
RUMUR_FLAGS := --threads 2 --deadlock-detection off
MODEL_CFLAGS := -O2 -mcx16

# each run is one model with some constants overridden; OWED=false gives the
# rules of the frozen RTL, whose faults are kept as records that must still fail
MODEL_RUNS := messages_lines messages_loads messages_owed_lines messages_owed_loads messages_owed_seq messages_owed_order messages_mesh messages_reset messages_owed_rounds \
	pipeline_spec pipeline_result_gap pipeline_pick_history pipeline_pick_credit pipeline_late_pair pipeline_frozen_holds pipeline_hold_bound \
	pipeline_lines pipeline_yield pipeline_seq pipeline_live

# records: a run with _EXPECT passes only when the checker reports that text
messages_lines_SRC := are_messages.m
messages_lines_SET := TILES=2 ROUNDS=1 LINES=2 GENS=1 SHARE=1 ENTRIES=2 BARRIER=false CORE_RESET=false COMMON_ORDER=true OWED=false
messages_lines_EXPECT := "every allreduce and the barrier complete" violated
messages_lines_UNCOVERED := .*

messages_loads_SRC := are_messages.m
messages_loads_SET := TILES=2 ROUNDS=1 LINES=3 GENS=1 SHARE=1 ENTRIES=2 BARRIER=false CORE_RESET=false COMMON_ORDER=true OWED=false PAIRED=true
messages_loads_EXPECT := "every allreduce and the barrier complete" violated
messages_loads_UNCOVERED := .*

pipeline_spec_SRC := are_pipeline.m
pipeline_spec_SET := LINES=1 GENS=2 PROGRESS=false PARK_BY_SEQ=false OWED=false
pipeline_spec_EXPECT := parked flags disagree with the entries
pipeline_spec_UNCOVERED := .*

# an owed result chosen in its own cycle without the four-cycle gap reads
# the bank before the sum of the last round is written
pipeline_result_gap_SRC := are_pipeline.m
pipeline_result_gap_SET := LINES=1 GENS=2 EGRESS=1 PROGRESS=false PICK_AHEAD=false RESULT_GAP=false
pipeline_result_gap_EXPECT := owed result read the bank before the sum of the last round was written
pipeline_result_gap_UNCOVERED := .*

# a pick without the history check sends a line again from a stale read
pipeline_pick_history_SRC := are_pipeline.m
pipeline_pick_history_SET := LINES=2 GENS=1 PROGRESS=false PICK_HISTORY=false
pipeline_pick_history_EXPECT := owed send within four cycles of an operation of its line
pipeline_pick_history_UNCOVERED := .*

# a pick that only looks for a spare egress credit loses it to a sum of its
# own cycle
pipeline_pick_credit_SRC := are_pipeline.m
pipeline_pick_credit_SET := LINES=2 GENS=1 EGRESS=1 PROGRESS=false HOLD_CREDITS=false
pipeline_pick_credit_EXPECT := picked owed send found no egress slot or credit
pipeline_pick_credit_UNCOVERED := .*

pipeline_late_pair_SRC := are_pipeline.m
pipeline_late_pair_SET := LINES=1 GENS=2 EGRESS=1 PROGRESS=false LATE_PAIR=false
pipeline_late_pair_EXPECT := owed send spends a credit beside a parked partial of its partner
pipeline_late_pair_UNCOVERED := .*

# the frozen rules hold a load for an end-to-end credit, past the hold bound,
# when the router presents it again in every cycle
pipeline_frozen_holds_SRC := are_pipeline.m
pipeline_frozen_holds_SET := LINES=2 GENS=1 PROGRESS=false OWED=false REPRESENT=1
pipeline_frozen_holds_EXPECT := flit presented again within 4 cycles held more often than the bound
pipeline_frozen_holds_UNCOVERED := .*

# the current rules hold a partial twice within 4 cycles, so a bound of one
# hold fails
pipeline_hold_bound_SRC := are_pipeline.m
pipeline_hold_bound_SET := LINES=2 GENS=1 PROGRESS=false HOLD_BOUND=1
pipeline_hold_bound_EXPECT := flit presented again within 4 cycles held more often than the bound
pipeline_hold_bound_UNCOVERED := .*

# the owed line and the paired partial at the sizes of the records
messages_owed_lines_SRC := are_messages.m
messages_owed_lines_SET := TILES=2 ROUNDS=1 LINES=2 GENS=1 SHARE=1 ENTRIES=2 BARRIER=false CORE_RESET=false COMMON_ORDER=true

messages_owed_loads_SRC := are_messages.m
messages_owed_loads_SET := TILES=2 ROUNDS=1 LINES=3 GENS=1 SHARE=1 ENTRIES=2 BARRIER=false CORE_RESET=false COMMON_ORDER=true

messages_owed_seq_SRC := are_messages.m
messages_owed_seq_SET := TILES=2 ROUNDS=1 LINES=2 GENS=2 SHARE=1 ENTRIES=2 BARRIER=false CORE_RESET=false COMMON_ORDER=true

messages_owed_order_SRC := are_messages.m
messages_owed_order_SET := TILES=2 ROUNDS=1 LINES=2 GENS=1 SHARE=1 ENTRIES=2 BARRIER=false CORE_RESET=false COMMON_ORDER=false

# one line never runs short of a credit or of router room, so nothing is owed
messages_mesh_SRC := are_messages.m
messages_mesh_SET := TILES=4 ROUNDS=2 LINES=1 GENS=1 SHARE=1 ENTRIES=2 BARRIER=false CORE_RESET=false
messages_mesh_UNCOVERED := .*

messages_reset_SRC := are_messages.m
messages_reset_SET := TILES=2 ROUNDS=1 LINES=1 GENS=2 SHARE=2 ENTRIES=2 BARRIER=true CORE_RESET=true
messages_reset_UNCOVERED := .*

# pairing across rounds; it does not finish in the time-out and stays a listed miss
messages_owed_rounds_SRC := are_messages.m
messages_owed_rounds_SET := TILES=4 ROUNDS=2 LINES=2 GENS=1 SHARE=1 ENTRIES=2 BARRIER=false CORE_RESET=false COMMON_ORDER=true

# egress slots are the only egress limit here, and they never run short
# enough to owe a result; no link is held 4 times in 16 cycles, a load is
# never held twice within 4 cycles, and no conflict falls in a run that
# the alternation would have given to the other link
pipeline_lines_SRC := are_pipeline.m
pipeline_lines_SET := LINES=2 GENS=1 PROGRESS=false
pipeline_lines_UNCOVERED := owed send of a result\|load held again within 4 cycles\|drain or owed send held back by the yield\|conflict decided by a conflict run

# no link reaches 4 holds in 16 cycles at this size, so the yield starts at
# 3 here to run its paths: drains and picked owed sends held back
pipeline_yield_SRC := are_pipeline.m
pipeline_yield_SET := LINES=2 GENS=1 PROGRESS=false HOLD_YIELD=3
pipeline_yield_UNCOVERED := owed send of a result\|load held again within 4 cycles\|conflict decided by a conflict run

# one egress credit per link owes results; a paired partial is held, and a
# picked owed send dropped for a drain, only beside another line
pipeline_seq_SRC := are_pipeline.m
pipeline_seq_SET := LINES=1 GENS=2 EGRESS=1 PROGRESS=false
pipeline_seq_UNCOVERED := paired partial held\|picked owed send dropped\|load held again within 4 cycles\|partial held again within 4 cycles\|drain or owed send held back by the yield\|conflict decided by a conflict run

pipeline_live_SRC := are_pipeline.m
pipeline_live_SET := LINES=1 GENS=2 EGRESS=1 PROGRESS=true
pipeline_live_UNCOVERED := paired partial held\|picked owed send dropped\|load held again within 4 cycles\|partial held again within 4 cycles\|drain or owed send held back by the yield\|conflict decided by a conflict run

.PHONY: model $(addprefix model-,$(MODEL_RUNS))

model: $(addprefix model-,$(MODEL_RUNS))
	@cd $(MODEL_OUT) && for run in $(MODEL_RUNS); do printf '%-22s ' $$run; tail -n 1 $$run.result; done
	@! grep -q FAIL $(addprefix $(MODEL_OUT)/,$(addsuffix .result,$(MODEL_RUNS)))

# a run passes only on the checker's own "No error found" before the time-out;
# a record passes only on its recorded error, and fails when it finds none.
# rumur reports a cover statement that is never hit as an error; a run drops
# those of its _UNCOVERED paths, which its size cannot reach.
$(addprefix model-,$(MODEL_RUNS)): model-%: $(MODEL_SRC)/are_messages.m $(MODEL_SRC)/are_pipeline.m
	@mkdir -p $(MODEL_OUT)
	@command -v rumur >/dev/null || { echo "rumur is not installed (apt package rumur)"; exit 1; }
	sed $(foreach s,$($*_SET),-e 's/^  $(word 1,$(subst =, ,$(s))): .*;/  $(word 1,$(subst =, ,$(s))): $(word 2,$(subst =, ,$(s)));/') \
	    $(if $($*_UNCOVERED),-e '/^ *cover "\($($*_UNCOVERED)\)"/d') \
	    $(MODEL_SRC)/$($*_SRC) > $(MODEL_OUT)/$*.m
	@for s in $($*_SET); do grep -q "^  $${s%%=*}: $${s#*=};" $(MODEL_OUT)/$*.m || { echo "constant $$s not set"; exit 1; }; done
	rumur $(RUMUR_FLAGS) --output $(MODEL_OUT)/$*.c $(MODEL_OUT)/$*.m
	$(CC) $(MODEL_CFLAGS) -o $(MODEL_OUT)/$* $(MODEL_OUT)/$*.c -lpthread
	@cd $(MODEL_OUT) && expect='$($*_EXPECT)'; start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) stdbuf -oL ./$* > $*.log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(sed -n 's/^\t\([0-9]*\) states, .*/\1/p' $*.log); \
	  error=$$(grep -m 1 'failed\|violated\|undefined value' $*.log || grep -m 1 'not hit' $*.log \
	    || awk '/error trace for the error:/ {found = 1; next} found && NF {print; exit}' $*.log); \
	  error=$$(echo "$$error" | sed 's/^\t*//'); \
	  if [ $$status -eq 124 ]; then \
	    echo "FAIL time-out after $$seconds s" > $*.result; \
	  elif [ -z "$$expect" ] && [ $$status -eq 0 ] && grep -q 'No error found' $*.log; then \
	    echo "PASS $$states states in $$seconds s" > $*.result; \
	  elif [ -z "$$expect" ]; then \
	    echo "FAIL $$error (see $(MODEL_OUT)/$*.log)" > $*.result; \
	  elif [ $$status -ne 0 ] && grep -q 'error(s) found' $*.log && grep -qF -- "$$expect" $*.log; then \
	    echo "PASS fails as recorded after $$states states in $$seconds s: $$error" > $*.result; \
	  else \
	    echo "FAIL record no longer fails with: $$expect (see $(MODEL_OUT)/$*.log)" > $*.result; \
	  fi; \
	  cat $*.result
