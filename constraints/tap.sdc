# TAP access happens with the chip in operation, so the JTAG ports and the crossings between the
# TAP and the core are timed under the functional set-up.
source [file join [file dirname [file normalize [info script]]] func.sdc]
