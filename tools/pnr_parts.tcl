# Placer and router settings kept in the database

# Repair buffers the nets that run over or into the partitions against crosstalk, which no
# limit asks for. At the top that added about 12,000 buffers at global route and overflowed
# it, so those cures are off.
set_signoff_parts -noise_cures 0
