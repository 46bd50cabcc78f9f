# host library and programs, with the compiler rules of the reference model
HOST_BUILD := build/host
HOST_CXX ?= g++
HOST_FLAGS := -std=c++17 -O2 -Wall -Wextra -Ihost/include -Ihost/src
HOST_LIBS := -pthread

HOST_HEADERS := $(wildcard host/include/daq/*.hpp) $(wildcard host/src/*.hpp)
HOST_LIBRARY_SOURCES := datagram receiver register_core run_file udp
HOST_LIBRARY := $(HOST_BUILD)/libdaqhost.a
HOST_PROGRAMS := $(HOST_BUILD)/daq-receive $(HOST_BUILD)/daq-reg

.PHONY: host host-smoke host-registers host-registers-check

host: $(HOST_LIBRARY) $(HOST_PROGRAMS)

$(HOST_BUILD)/obj/%.o: host/src/%.cpp $(HOST_HEADERS)
	@mkdir -p $(dir $@)
	$(HOST_CXX) $(HOST_FLAGS) -c $< -o $@

$(HOST_LIBRARY): $(HOST_LIBRARY_SOURCES:%=$(HOST_BUILD)/obj/%.o)
	rm -f $@
	ar rcs $@ $^

$(HOST_BUILD)/daq-receive: $(HOST_BUILD)/obj/daq_receive.o $(HOST_LIBRARY)
	$(HOST_CXX) $(HOST_FLAGS) $^ $(HOST_LIBS) -o $@

$(HOST_BUILD)/daq-reg: $(HOST_BUILD)/obj/daq_reg.o $(HOST_LIBRARY)
	$(HOST_CXX) $(HOST_FLAGS) $^ $(HOST_LIBS) -o $@

$(HOST_BUILD)/smoke/smoke: host/smoke/smoke.cpp $(HOST_LIBRARY) $(HOST_HEADERS)
	@mkdir -p $(dir $@)
	$(HOST_CXX) $(HOST_FLAGS) $< $(HOST_LIBRARY) $(HOST_LIBS) -o $@

host-smoke: $(HOST_BUILD)/smoke/smoke
	$<

$(HOST_BUILD)/smoke/blast: host/smoke/blast.cpp $(HOST_LIBRARY) $(HOST_HEADERS)
	@mkdir -p $(dir $@)
	$(HOST_CXX) $(HOST_FLAGS) $< $(HOST_LIBRARY) $(HOST_LIBS) -o $@

# register names from the register, CONTROL and STATUS tables of the interface document
HOST_REGISTER_DOCUMENT ?= doc/interface.rst
HOST_REGISTER_HEADER ?= host/include/daq/registers.hpp

host-registers:
	python3 tools/make_register_header.py $(HOST_REGISTER_DOCUMENT) $(HOST_REGISTER_HEADER)

host-registers-check:
	python3 tools/make_register_header.py --check $(HOST_REGISTER_DOCUMENT) $(HOST_REGISTER_HEADER)

# unit tests of the cores, and the loopback rate test against the replay sender
HOST_TESTS := receiver_test register_test run_file_test
HOST_TEST_HEADERS := host/tests/check.hpp host/tests/replay.hpp

.PHONY: host-test host-loopback host-loopback-short

$(HOST_BUILD)/tests/%: host/tests/%.cpp $(HOST_LIBRARY) $(HOST_HEADERS) $(HOST_TEST_HEADERS)
	@mkdir -p $(dir $@)
	$(HOST_CXX) $(HOST_FLAGS) -Ihost/tests $< $(HOST_LIBRARY) $(HOST_LIBS) -o $@

# each check is then run once with a wrong expectation and must fail there
host-test: $(HOST_TESTS:%=$(HOST_BUILD)/tests/%)
	@failed=0; \
	$(HOST_BUILD)/tests/receiver_test || failed=1; \
	$(HOST_BUILD)/tests/register_test || failed=1; \
	$(HOST_BUILD)/tests/run_file_test $(HOST_BUILD)/tests || failed=1; \
	host/tests/wrong_expectations.sh $(HOST_BUILD)/tests/receiver_test host/tests/receiver_test.cpp || failed=1; \
	host/tests/wrong_expectations.sh $(HOST_BUILD)/tests/register_test host/tests/register_test.cpp || failed=1; \
	host/tests/wrong_expectations.sh $(HOST_BUILD)/tests/run_file_test host/tests/run_file_test.cpp \
	  $(HOST_BUILD)/tests || failed=1; \
	exit $$failed

# fragments of the reference model for the replay sender, ranges realized at their low end
HOST_LOOPBACK_CASES := average largest
HOST_LOOPBACK_TOOLS := $(HOST_BUILD)/daq-receive $(HOST_BUILD)/tests/replay_sender $(HOST_BUILD)/tests/loopback_check \
  $(HOST_LOOPBACK_CASES:%=$(HOST_BUILD)/cases/%/datagrams.txt)

$(HOST_BUILD)/cases/%/datagrams.txt: tests/cases/host/%.scenario $(REFERENCE_BIN)/stimulus $(REFERENCE_BIN)/reference \
  $(REFERENCE_BIN)/compare
	@mkdir -p $(dir $@)
	$(REFERENCE_BIN)/stimulus $< $(dir $@)
	$(REFERENCE_BIN)/reference --input $(dir $@) --output $(dir $@)
	$(REFERENCE_BIN)/compare --realize $(dir $@)prediction.txt > $@

# Every run fails on a fragment lost, doubled or out of order. The long runs also fail on a
# missed 0.4 ms acknowledgement bound, while the short run of continuous integration prints the
# miss, because the shared machine's scheduling delays still break the bound there.
host-loopback: $(HOST_LOOPBACK_TOOLS)
	host/tests/loopback.sh long

host-loopback-short: $(HOST_LOOPBACK_TOOLS)
	host/tests/loopback.sh short
