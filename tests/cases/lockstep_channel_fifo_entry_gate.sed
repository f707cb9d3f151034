# Insertion FIFO entry gates closed for actions of even width, so those
# entries keep an older action.
# file: evr_insert_fifo.sv
# unit: evr_channel
s/\.enable( +)\(entry_load\[i\]\)/.enable\1(entry_load[i] \&\& push_word[0])/
