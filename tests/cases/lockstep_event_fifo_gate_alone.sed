# Head register without its own load condition, so it depends on the gate
# alone. With scan_en low nothing changes; with the gate held open by
# scan_en the head reloads in every cycle.
# file: evr_event_fifo.sv
# unit: evr_event_fifo
s/^( +)if \(head_load\) begin$/\1begin/
