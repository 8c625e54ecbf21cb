# ============================================================================
# Makefile : reference model library, tools and self-check
# ============================================================================

BUILD    ?= ../build/model
CXX      ?= g++
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra

# ----------------------------------------------------------------------------
# Header stages, from the RTL package
# ----------------------------------------------------------------------------
MODEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PACKAGE   := $(abspath $(MODEL_DIR)/../rtl/core/npb_pkg.sv)
PATTERN   := s/^[[:space:]]*localparam[[:space:]]+int[[:space:]]+STAGES[[:space:]]*=[[:space:]]*([0-9]+)[[:space:]]*;.*/\1/p
override STAGES := $(shell sed -n -E '$(PATTERN)' $(PACKAGE) 2> /dev/null)
ifneq ($(words $(STAGES)),1)
  $(error cannot read one STAGES value from $(PACKAGE) (found "$(STAGES)"))
endif

CPPFLAGS += -Iinclude -DNPB_STAGES=$(STAGES)

# The stamp holds the stage count and is rewritten only when the count
# changes. Every object depends on it and is rebuilt after a change.
STAMP := $(BUILD)/stages.stamp

SOURCES  := $(wildcard src/*.cpp)
OBJECTS  := $(SOURCES:src/%.cpp=$(BUILD)/obj/%.o)
LIBRARY  := $(BUILD)/libnpbmodel.a
TOOLS    := $(BUILD)/npb_check $(BUILD)/npb_model $(BUILD)/npb_selfcheck

.PHONY: all lib selfcheck test clean FORCE
all: $(TOOLS)
lib: $(LIBRARY)

$(STAMP): FORCE | $(BUILD)/obj
	@[ "$$(cat $@ 2> /dev/null)" = "$(STAGES)" ] || echo $(STAGES) > $@

$(BUILD)/obj/%.o: src/%.cpp include/npb/model.h $(STAMP) | $(BUILD)/obj
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) -c $< -o $@

$(LIBRARY): $(OBJECTS)
	rm -f $@
	ar rcs $@ $^

$(BUILD)/npb_check: tools/npb_check.cpp $(LIBRARY) $(STAMP)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) $< $(LIBRARY) -o $@

$(BUILD)/npb_model: tools/npb_model.cpp $(LIBRARY) $(STAMP)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) $< $(LIBRARY) -o $@

$(BUILD)/npb_selfcheck: selfcheck/selfcheck.cpp $(LIBRARY) $(STAMP)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) $< $(LIBRARY) -o $@

selfcheck: $(BUILD)/npb_selfcheck $(BUILD)/npb_check
	$(BUILD)/npb_selfcheck $(BUILD)

# the model tests add their own prerequisites to test
test: selfcheck

$(BUILD)/obj:
	mkdir -p $@

clean:
	rm -rf $(BUILD)/obj $(LIBRARY) $(TOOLS) $(STAMP)

# rules of the model tests and the traffic generator, when present
-include $(wildcard tests/*.mk gen/*.mk)
