# Map capture gate without the host read term, so a host read of the map
# returns a stale word.
# file: evr_lookup.sv
# unit: evr_lookup
s/\.enable( +)\(map_word_load\)/.enable\1(map_read_valid)/
