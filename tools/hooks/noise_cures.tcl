# Repairs without crosstalk cures

# Leave out the layout tool's cures of nets that switching neighbours throw.
# Sign-off times without crosstalk, and over the hardened blocks these cures
# added buffers to most nets and overflowed global routing.
set_signoff_parts -noise_cures 0
