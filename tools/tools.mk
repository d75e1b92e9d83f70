SYNTH = gatesyn
PNR = laypnr
SIM = poppy
EQUIV = eqcheck

# synthesis: words are level, output folder, black boxes, threads, then the sources
SYNTH_RUN = $(SYNTH) --run-record $(@D)/run.json tools/synth.tcl

# equivalence of a netlist with the rtl: words are level, netlist, synthesis stages, job folder,
# black boxes, ports left out, threads, then the sources
EQUIV_RUN = sh tools/equiv.sh
