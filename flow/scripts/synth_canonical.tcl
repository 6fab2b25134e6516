# Arrays to registers before synthesis (SYNTH_CANONICALIZE_TCL). Synthesis widens some arrays into
# fewer, wider words (opt_mem_widen) and maps them to flip-flops named after the widened words, so
# that the registers of pmv_direct[1] came out as pmv_direct[0][26..51], and sign-off's RTL
# comparison found no partner for them. Mapped here, each word keeps its own name.
yosys proc
yosys memory -nordff -nowiden
