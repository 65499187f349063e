# PIN MAP
# The cluster's outline, tile placement and pins by bus, as reStructuredText for doc/integration.rst
# (scripts/pin_map.tcl). Pins are fixed from the top's pin placement on, so every later variant gives
# the same map.
PIN_MAP_VARIANT ?= ecod
PIN_MAP_ODB     ?= build/flow/falun_mxu/results/asap7/falun_mxu/$(PIN_MAP_VARIANT)/6_final.odb
PIN_MAP_OUT     ?= doc/pin_map.rst
PIN_MAP_CPUS    ?= 0-1

.PHONY: pin-map
pin-map:
	@[ -f $(PIN_MAP_ODB) ] || { echo "pin-map: no $(PIN_MAP_ODB)" >&2; exit 1; }
	PIN_MAP_ODB=$(PIN_MAP_ODB) PIN_MAP_OUT=$(PIN_MAP_OUT).new \
	  taskset -c $(PIN_MAP_CPUS) openroad -exit -no_init -no_splash -threads 2 scripts/pin_map.tcl
	mv $(PIN_MAP_OUT).new $(PIN_MAP_OUT)
