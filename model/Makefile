# ============================================================================
# Makefile : reference model library, tools and self-check
# ============================================================================

BUILD    ?= ../build/model
CXX      ?= g++
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra
CPPFLAGS += -Iinclude

SOURCES  := $(wildcard src/*.cpp)
OBJECTS  := $(SOURCES:src/%.cpp=$(BUILD)/obj/%.o)
LIBRARY  := $(BUILD)/libnpbmodel.a
TOOLS    := $(BUILD)/npb_check $(BUILD)/npb_model $(BUILD)/npb_selfcheck

.PHONY: all lib selfcheck test clean
all: $(TOOLS)
lib: $(LIBRARY)

$(BUILD)/obj/%.o: src/%.cpp include/npb/model.h | $(BUILD)/obj
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) -c $< -o $@

$(LIBRARY): $(OBJECTS)
	rm -f $@
	ar rcs $@ $^

$(BUILD)/npb_check: tools/npb_check.cpp $(LIBRARY)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) $< $(LIBRARY) -o $@

$(BUILD)/npb_model: tools/npb_model.cpp $(LIBRARY)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) $< $(LIBRARY) -o $@

$(BUILD)/npb_selfcheck: selfcheck/selfcheck.cpp $(LIBRARY)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) $< $(LIBRARY) -o $@

selfcheck: $(BUILD)/npb_selfcheck $(BUILD)/npb_check
	$(BUILD)/npb_selfcheck $(BUILD)

# the model tests add their own prerequisites to test
test: selfcheck

$(BUILD)/obj:
	mkdir -p $@

clean:
	rm -rf $(BUILD)/obj $(LIBRARY) $(TOOLS)

# rules of the model tests and the traffic generator, when present
-include $(wildcard tests/*.mk gen/*.mk)
