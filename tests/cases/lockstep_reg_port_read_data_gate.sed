# Read data gate without the table acknowledge, so a table read returns
# the previous read's data.
# file: evr_reg_port.sv
# unit: evr_reg_port
s/\.enable( +)\(read_data_load\)/.enable\1(register_access)/
