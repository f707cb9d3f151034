# Search and shift gate without the first cycle of an insert, so the search
# starts from the bounds of the previous insert.
# file: evr_queue_engine.sv
# unit: evr_channel
s/\.enable( +)\(insert_load\)/.enable\1(inserting)/
