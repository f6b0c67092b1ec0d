# Layout tool settings before the top's clock tree

# Leave out the cures of nets that run over the slices or into them
# against crosstalk, which no sign-off limit asks for. At global route they
# took some 7,800 buffers. The setting stays in the database.
set_signoff_parts -noise_cures 0
