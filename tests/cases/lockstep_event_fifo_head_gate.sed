# Head gate opened only for a push straight to the head, so a head taken
# from the store is missed.
# file: evr_event_fifo.sv
# unit: evr_event_fifo
s/\.enable( +)\(head_load\)/.enable\1(head_from_push)/
