// Kutchel-TC package
package tc_pkg;

  // block size
  localparam int PORTS = 10;
  localparam int ENGINES = 4;
  localparam int SLOTS = 12;
  localparam int SLOT_WORDS = 40;
  localparam int DESC_WORDS = 4;
  localparam int FRAME_WORDS = 36;
  localparam int STAGE_WORDS = 36;

  // widths
  localparam int PORT_W = 4;
  localparam int SLOT_W = 4;
  localparam int OFFSET_W = 6;
  localparam int ADDR_W = 9;
  localparam int TIME_W = 48;
  localparam int RATIO_W = 24;

  // first uplink; ports below it are 1 Gb/s
  localparam int FIRST_UPLINK = 8;

  // time bus pipeline, from the pins to every tap and engine
  localparam int TIME_LATENCY = 2;

  // transports
  typedef enum logic [1:0] {
    TRANSPORT_L2   = 2'd0,
    TRANSPORT_IPV4 = 2'd1,
    TRANSPORT_IPV6 = 2'd2
  } transport_t;

  // copy descriptor, slot words 0 to 3
  typedef struct packed {
    logic [TIME_W-1:0] ingress_time;
    logic [PORT_W-1:0] ingress_port;
    logic              domain;
    logic              profile_as;
    transport_t        transport;
    logic              vlan;
    logic [6:0]        message_length;
    logic [63:0]       correction;
  } descriptor_t;

  // one word from a tap's staging buffer to the write arbiter
  typedef struct packed {
    logic [OFFSET_W-1:0] offset;
    logic [31:0]         data;
    logic                last;
    logic                error;
    logic                overlong;
    logic [3:0]          be;
  } stage_word_t;

  // multicast write bus, registered in the write arbiter
  typedef struct packed {
    logic                valid;
    logic [PORT_W-1:0]   tap;
    logic [PORTS-1:0]    mask;
    logic [OFFSET_W-1:0] offset;
    logic [31:0]         data;
    logic                last;
    logic                error;
    logic                overlong;
    logic [3:0]          be;
  } write_bus_t;

  // slot state seen by an engine through the read crossbar
  typedef struct packed {
    logic [5:0]  written;
    logic        ended;
    logic        error;
    logic        overlong;
    logic [3:0]  end_be;
    logic        desc_valid;
    logic        cf_valid;
    descriptor_t desc;
  } slot_status_t;

  // configuration, applied atomically
  typedef struct packed {
    logic [PORTS-1:0][31:0] ingress_delay;
    logic [PORTS-1:0][31:0] egress_delay;
    logic [PORTS-1:0][31:0] link_delay;
    logic [1:0][7:0]        domain_number;
    logic [1:0]             profile_as;
    logic [1:0]             domain_enable;
    logic [1:0][RATIO_W-1:0] rate_ratio;
    logic [1:0][PORTS-1:0]  forward_mask;
  } config_t;

  // status bits
  localparam int STATUS_W = 5;
  localparam int ST_COPY_DROPPED = 0;
  localparam int ST_FRAME_DROPPED = 1;
  localparam int ST_FRAME_OVERLONG = 2;
  localparam int ST_LATE_COPY = 3;
  localparam int ST_COPY_CUT = 4;

endpackage
