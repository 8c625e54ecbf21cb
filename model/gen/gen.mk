# ============================================================================
# gen.mk : traffic generator and long model runs
# ============================================================================

GEN_COMMON  := frames stimulus traffic
GEN_OBJECTS := $(GEN_COMMON:%=$(BUILD)/gen/%.o)
GEN_HEADERS := $(wildcard gen/*.h) include/npb/model.h
GEN_TOOLS   := $(BUILD)/npb_gen $(BUILD)/npb_shares $(BUILD)/npb_dedup $(BUILD)/npb_ideal

.PHONY: gen
gen: $(GEN_TOOLS)

$(BUILD)/gen/%.o: gen/%.cpp $(GEN_HEADERS) $(STAMP) | $(BUILD)/gen
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) -c $< -o $@

$(BUILD)/npb_gen: $(BUILD)/gen/npb_gen.o $(BUILD)/gen/profiles.o $(GEN_OBJECTS) $(LIBRARY)
	$(CXX) $(CXXFLAGS) $^ -o $@

$(BUILD)/npb_shares: $(BUILD)/gen/shares_run.o $(GEN_OBJECTS) $(LIBRARY)
	$(CXX) $(CXXFLAGS) $^ -o $@

$(BUILD)/npb_dedup: $(BUILD)/gen/dedup_run.o $(GEN_OBJECTS) $(LIBRARY)
	$(CXX) $(CXXFLAGS) $^ -o $@

$(BUILD)/npb_ideal: $(BUILD)/gen/ideal.o $(LIBRARY)
	$(CXX) $(CXXFLAGS) $^ -o $@

$(BUILD)/gen:
	mkdir -p $@
