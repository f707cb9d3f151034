# Data byte gate closed for words with a K code byte, so their data byte
# is missed.
# file: evr_decoder.sv
# unit: evr_decoder
s/\.enable( +)\(data_byte_load\)/.enable\1(data_byte_load \& ~code_k)/
