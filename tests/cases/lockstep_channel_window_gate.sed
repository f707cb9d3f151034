# Window gate without the refill landing, so a refilled word is not loaded
# while the window register still asks for it.
# file: evr_queue_engine.sv
# unit: evr_channel
s/\.enable( +)\(window_load\)/.enable\1(window_load \&\& !stage2_live)/
