# the weight operand registers under another name, as in a netlist that no longer follows the RTL
s/weight_operand/weight_register/g
