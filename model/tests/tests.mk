# ============================================================================
# tests.mk : reference model unit tests
# ============================================================================

.PHONY: model-tests

test: model-tests

model-tests: $(BUILD)/model_tests
	$(BUILD)/model_tests

$(BUILD)/model_tests: tests/model_tests.cpp include/npb/model.h $(LIBRARY) $(STAMP)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) $< $(LIBRARY) -o $@
