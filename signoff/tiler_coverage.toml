# Shetland-TLR top-level coverage exclusions
