// Fault settings and write log shared by every SRAM model instance
package sram_fault_pkg;

  // Instance registry, filled at time 0 in elaboration order
  string instance_names[$];

  // Stuck-at cell, -1 when no fault is set
  int stuck_instance = -1;
  int stuck_address = 0;
  int stuck_bit = 0;
  bit stuck_value = 1'b0;

  // Port A writes since the log was last cleared
  int  write_count[$];
  int  write_order[$];

  // Words last written through the BIST pins of each instance
  logic [31:0] bist_contents [8][512];

  // Writes of one word through both ports at the same edge, which leave it undefined
  int  collisions;
  int  collision_instance = -1;
  int  collision_address;

  function automatic int register_instance(string name);
    instance_names.push_back(name);
    write_count.push_back(0);
    return instance_names.size() - 1;
  endfunction

  function automatic void set_stuck(int instance_index, int address, int bit_index, bit value);
    stuck_instance = instance_index;
    stuck_address = address;
    stuck_bit = bit_index;
    stuck_value = value;
  endfunction

  function automatic void clear_faults();
    stuck_instance = -1;
  endfunction

  function automatic logic [31:0] apply(int instance_index, int address, logic [31:0] data);
    if (instance_index == stuck_instance && address == stuck_address)
      data[stuck_bit] = stuck_value;
    return data;
  endfunction

  function automatic void clear_log();
    foreach (write_count[i])
      write_count[i] = 0;
    write_order.delete();
  endfunction

  function automatic void note_write(int instance_index);
    if (write_count[instance_index] == 0)
      write_order.push_back(instance_index);
    write_count[instance_index]++;
  endfunction

  function automatic void note_bist_write(int instance_index, int address, logic [31:0] data);
    if (instance_index < 8)
      bist_contents[instance_index][address] = data;
  endfunction

  function automatic void note_collision(int instance_index, int address);
    if (collisions == 0) begin
      collision_instance = instance_index;
      collision_address = address;
    end
    collisions++;
  endfunction

endpackage
