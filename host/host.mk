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
