# =============================================================================
# bfd_idle.toml  Power of the decoder macro in its idle window
# =============================================================================

include = "signoff/bfd.toml"

# The window follows one finished codeword, with both clocks running and no
# traffic on any port. Its standard-cell power is compared with that of the
# workload run of bfd.toml.
[power]
workload = "test=idle"
from_ns  = "idle_start_ns"
to_ns    = "idle_end_ns"
