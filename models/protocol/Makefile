BUILD := ../../build/models
RUMUR := rumur
CC := cc
CFLAGS := -O2 -mcx16 -pthread
THREADS := 2
TIME_LIMIT := 300

MODELS := pbc_messages pbc_pipeline

# The pipeline model runs every cycle, so a state whose only move is back to itself is stuck.
deadlock_pbc_messages := stuck
deadlock_pbc_pipeline := stuttering

# Each verifier runs its own threads, so runs go one at a time.
.NOTPARALLEL:
.PHONY: all models planted clean
.SECONDARY:

all: models planted

models: $(MODELS:%=$(BUILD)/%.result)

# VERIFIERS
$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection $(deadlock_$(firstword $(subst ~, ,$*))) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m | $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection $(deadlock_$(firstword $(subst ~, ,$*))) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

$(BUILD):
	mkdir -p $@

# A model passes only with a clean status line inside the time limit.
$(BUILD)/%.result: $(BUILD)/%.bin
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, over $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  grep -A2 'error trace for' $(BUILD)/$*.log; echo "$*: FAIL, see $(BUILD)/$*.log"; exit 1; fi; \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(BUILD)/$*.log); \
	echo "$*: pass, $$states, $$seconds s" | tee $@

# PLANTED BUGS
# Each copy carries one known fault and must fail with the named property.
planted_targets :=

define planted
planted_targets += $(BUILD)/$(2)~$(1).result
$(BUILD)/$(2)~$(1).m: $(2).m Makefile | $(BUILD)
	sed $$(edit_$(1)) $$< > $$@
	@! cmp -s $$< $$@ || { echo "$(1): the edit did not apply"; exit 1; }
$(BUILD)/$(2)~$(1).result: $(BUILD)/$(2)~$(1).bin
	@timeout $(TIME_LIMIT) $$< > $(BUILD)/$(2)~$(1).log 2>&1; status=$$$$?; \
	if [ $$$$status -eq 0 ] || [ $$$$status -eq 124 ]; then echo "$(1): FAIL, not caught"; exit 1; fi; \
	if ! grep -q '$$(expect_$(1))' $(BUILD)/$(2)~$(1).log; then \
	  grep -A2 'error trace for' $(BUILD)/$(2)~$(1).log; echo "$(1): FAIL, caught by another check"; exit 1; fi; \
	steps=$$$$(grep -c '^Rule.*fired' $(BUILD)/$(2)~$(1).log); \
	echo "$(1): caught by \"$$(expect_$(1))\" after $$$$steps steps" | tee $$@
endef

# message model
edit_write_id_per_buffer = -e 's/^  WRITE_IDS: 1;/  WRITE_IDS: 2;/'
expect_write_id_per_buffer = the owner holds the newest copy
$(eval $(call planted,write_id_per_buffer,pbc_messages))

edit_fill_before_victim_read = -e 's/wb\[i\]\.state = WB_READING & wb\[i\]\.way = trackers/false \& wb[i].way = trackers/'
expect_fill_before_victim_read = the owner holds the newest copy
$(eval $(call planted,fill_before_victim_read,pbc_messages))

edit_miss_reads_dram_under_writeback = -e 's/| wb\[newest_wb(head\.line)\]\.state = WB_BUFFERED)/| true)/' \
  -e 's/^    source := newest_wb(line);/    source := WB_ENTRIES;/'
expect_miss_reads_dram_under_writeback = fill carries the newest data
$(eval $(call planted,miss_reads_dram_under_writeback,pbc_messages))

edit_writeback_held_for_second = -e 's/^rule "send AW and W"$$/rule "send AW and W" buffers_in_use() = WB_BUFFERS \&/'
expect_writeback_held_for_second = every request and write-back completes
$(eval $(call planted,writeback_held_for_second,pbc_messages))

# pipeline model
edit_route_ignores_port_registers = -e 's/^      if port\[c\]\.valid & port\[c\]\.slice/      if false \& port[c].slice/'
expect_route_ignores_port_registers = returns the data of its order
$(eval $(call planted,route_ignores_port_registers,pbc_pipeline))

edit_same_cycle_in_any_order = -e 's/^        if c > b then$$/        if false then/'
expect_same_cycle_in_any_order = returns the data of its order
$(eval $(call planted,same_cycle_in_any_order,pbc_pipeline))

edit_line_write_under_descriptor = -e 's/^        if pending_for(hit) | atomic_in_flight_to(hit) then$$/        if false then/'
expect_line_write_under_descriptor = drained state matches the reference
$(eval $(call planted,line_write_under_descriptor,pbc_pipeline))

edit_clean_under_descriptor = -e 's/if pending_for(hit) | atomic_in_flight_to(hit) | (word/if (word/'
expect_clean_under_descriptor = drained state matches the reference
$(eval $(call planted,clean_under_descriptor,pbc_pipeline))

edit_tag_register_misses_drain = -e '/^      old_snap2 := tag_macro;$$/d'
expect_tag_register_misses_drain = a pending fill keeps its way allocated\|drained state matches the reference
$(eval $(call planted,tag_register_misses_drain,pbc_pipeline))

edit_landing_skips_stage5 = -e '/^          old_stage5\.data := landed_data\[w\];$$/d'
expect_landing_skips_stage5 = returns the data of its order
$(eval $(call planted,landing_skips_stage5,pbc_pipeline))

edit_descriptor_credit_lost = -e 's/^    returned\[queue\[0\]\.bus\] := 1;/    returned[queue[0].bus] := (queue[0].bus = DSC ? 0 : 1);/'
expect_descriptor_credit_lost = deadlock
$(eval $(call planted,descriptor_credit_lost,pbc_pipeline))

planted: $(planted_targets)

clean:
	rm -rf $(BUILD)
