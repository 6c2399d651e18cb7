`verilator_config

// the partition is verilated once, because scheduling four flattened copies with the top takes
// several times longer
hier_block -module "letaba_port"
