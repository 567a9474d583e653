# TOOL COMMANDS OF THE TOP FLOW
# Beside those of tools.mk, the top needs the port list of the partition for its early abstract.

# $(call ports_run,MODULE,JSON,LOG,SOURCES): writes the ports of MODULE as JSON.
ports_run = $(SYNTH_EXE) ports --top $(1) -o $(2) $(4) > $(3) 2>&1 \
	|| { tail -n 20 $(3); echo "port list of $(1) failed, see $(3)"; exit 1; }
