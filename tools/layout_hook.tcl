# the layout tool buffers nets over hardened blocks and into their inputs against switching
# neighbours unless told not to; no limit of the specification asks for it, and at the top
# it cost some 12,000 buffers in the channels
set_signoff_parts -noise_cures 0
