// ============================================================================
// descriptor.cpp : descriptor layout, parse config, default protocol table
// ============================================================================

#include "npb/model.h"

namespace npb {

namespace {

using Words = std::array<uint32_t, DESCRIPTOR_WORDS>;

void put(Words& words, unsigned low, unsigned width, uint32_t value) {
  for (unsigned i = 0; i < width; ++i) {
    unsigned bit = low + i;
    uint32_t one = 1u << (bit % 32);
    if ((value >> i) & 1)
      words[bit / 32] |= one;
    else
      words[bit / 32] &= ~one;
  }
}

uint32_t get(const Words& words, unsigned low, unsigned width) {
  uint32_t value = 0;
  for (unsigned i = 0; i < width; ++i) {
    unsigned bit = low + i;
    value |= ((words[bit / 32] >> (bit % 32)) & 1u) << i;
  }
  return value;
}

// Field positions, tarim-npb Data Formats, section 4
struct Layout {
  unsigned low, width;
};

constexpr Layout LEN_RULE         {0, 2};
constexpr Layout LEN_BASE         {2, 8};
constexpr Layout LEN_OFFSET       {10, 5};
constexpr Layout LEN_MASK         {15, 8};
constexpr Layout LEN_RSHIFT       {23, 3};
constexpr Layout LEN_LSHIFT       {26, 3};
constexpr Layout NEXT_FROM_END    {29, 1};
constexpr Layout NEXT_OFFSET      {30, 6};
constexpr Layout NEXT_WIDE        {36, 1};
constexpr Layout NEXT_MASK        {37, 8};
constexpr unsigned ONWARD_LOW     = 45;   // 21 bits each, value then next
constexpr Layout DEFAULT_NEXT     {129, 5};
constexpr Layout SRC_ADDR_VALID   {134, 1};
constexpr Layout SRC_ADDR_OFFSET  {135, 9};
constexpr Layout SRC_ADDR_WIDTH   {144, 8};
constexpr Layout DST_ADDR_VALID   {152, 1};
constexpr Layout DST_ADDR_OFFSET  {153, 9};
constexpr Layout DST_ADDR_WIDTH   {162, 8};
constexpr Layout PROTO_VALID      {170, 1};
constexpr Layout PROTO_OFFSET     {171, 9};
constexpr Layout PROTO_WIDTH_M1   {180, 3};
constexpr Layout SRC_PORT_VALID   {183, 1};
constexpr Layout SRC_PORT_OFFSET  {184, 9};
constexpr Layout SRC_PORT_WIDTH   {193, 4};
constexpr Layout DST_PORT_VALID   {197, 1};
constexpr Layout DST_PORT_OFFSET  {198, 9};
constexpr Layout DST_PORT_WIDTH   {207, 4};
constexpr Layout RESERVED         {211, 5};

void put(Words& words, Layout field, uint32_t value) { put(words, field.low, field.width, value); }
uint32_t get(const Words& words, Layout field) { return get(words, field.low, field.width); }

}  // namespace

// ----------------------------------------------------------------------------
// Encode and decode
// ----------------------------------------------------------------------------
std::array<uint32_t, DESCRIPTOR_WORDS> Descriptor::encode() const {
  Words words{};
  put(words, LEN_RULE, len_rule);
  put(words, LEN_BASE, len_base);
  put(words, LEN_OFFSET, len_offset);
  put(words, LEN_MASK, len_mask);
  put(words, LEN_RSHIFT, len_rshift);
  put(words, LEN_LSHIFT, len_lshift);
  put(words, NEXT_FROM_END, next_from_end);
  put(words, NEXT_OFFSET, next_offset);
  put(words, NEXT_WIDE, next_wide);
  put(words, NEXT_MASK, next_mask);
  for (unsigned i = 0; i < 4; ++i) {
    put(words, ONWARD_LOW + 21 * i, 16, onward[i].value);
    put(words, ONWARD_LOW + 21 * i + 16, 5, onward[i].next);
  }
  put(words, DEFAULT_NEXT, default_next);

  put(words, SRC_ADDR_VALID, src_addr_valid);
  put(words, SRC_ADDR_OFFSET, src_addr_offset);
  put(words, SRC_ADDR_WIDTH, src_addr_width);
  put(words, DST_ADDR_VALID, dst_addr_valid);
  put(words, DST_ADDR_OFFSET, dst_addr_offset);
  put(words, DST_ADDR_WIDTH, dst_addr_width);
  put(words, PROTO_VALID, proto_valid);
  put(words, PROTO_OFFSET, proto_offset);
  put(words, PROTO_WIDTH_M1, proto_width_m1);
  put(words, SRC_PORT_VALID, src_port_valid);
  put(words, SRC_PORT_OFFSET, src_port_offset);
  put(words, SRC_PORT_WIDTH, src_port_width_m1);
  put(words, DST_PORT_VALID, dst_port_valid);
  put(words, DST_PORT_OFFSET, dst_port_offset);
  put(words, DST_PORT_WIDTH, dst_port_width_m1);
  put(words, RESERVED, reserved);
  return words;
}

Descriptor Descriptor::decode(const std::array<uint32_t, DESCRIPTOR_WORDS>& input) {
  Words words = input;
  words[6] &= 0x00FFFFFFu;

  Descriptor d;
  d.len_rule      = uint8_t(get(words, LEN_RULE));
  d.len_base      = uint8_t(get(words, LEN_BASE));
  d.len_offset    = uint8_t(get(words, LEN_OFFSET));
  d.len_mask      = uint8_t(get(words, LEN_MASK));
  d.len_rshift    = uint8_t(get(words, LEN_RSHIFT));
  d.len_lshift    = uint8_t(get(words, LEN_LSHIFT));
  d.next_from_end = get(words, NEXT_FROM_END) != 0;
  d.next_offset   = uint8_t(get(words, NEXT_OFFSET));
  d.next_wide     = get(words, NEXT_WIDE) != 0;
  d.next_mask     = uint8_t(get(words, NEXT_MASK));
  for (unsigned i = 0; i < 4; ++i) {
    d.onward[i].value = uint16_t(get(words, ONWARD_LOW + 21 * i, 16));
    d.onward[i].next  = uint8_t(get(words, ONWARD_LOW + 21 * i + 16, 5));
  }
  d.default_next = uint8_t(get(words, DEFAULT_NEXT));

  d.src_addr_valid    = get(words, SRC_ADDR_VALID) != 0;
  d.src_addr_offset   = uint16_t(get(words, SRC_ADDR_OFFSET));
  d.src_addr_width    = uint8_t(get(words, SRC_ADDR_WIDTH));
  d.dst_addr_valid    = get(words, DST_ADDR_VALID) != 0;
  d.dst_addr_offset   = uint16_t(get(words, DST_ADDR_OFFSET));
  d.dst_addr_width    = uint8_t(get(words, DST_ADDR_WIDTH));
  d.proto_valid       = get(words, PROTO_VALID) != 0;
  d.proto_offset      = uint16_t(get(words, PROTO_OFFSET));
  d.proto_width_m1    = uint8_t(get(words, PROTO_WIDTH_M1));
  d.src_port_valid    = get(words, SRC_PORT_VALID) != 0;
  d.src_port_offset   = uint16_t(get(words, SRC_PORT_OFFSET));
  d.src_port_width_m1 = uint8_t(get(words, SRC_PORT_WIDTH));
  d.dst_port_valid    = get(words, DST_PORT_VALID) != 0;
  d.dst_port_offset   = uint16_t(get(words, DST_PORT_OFFSET));
  d.dst_port_width_m1 = uint8_t(get(words, DST_PORT_WIDTH));
  d.reserved          = uint8_t(get(words, RESERVED));
  return d;
}

bool Descriptor::operator==(const Descriptor& other) const {
  return encode() == other.encode();
}

uint32_t ParseConfig::encode() const {
  return uint32_t(first_protocol & 0xF) | uint32_t(ipv4_protocol & 0xF) << 4 |
         uint32_t(ipv6_protocol & 0xF) << 8;
}

ParseConfig ParseConfig::decode(uint32_t word) {
  ParseConfig config;
  config.first_protocol = uint8_t(word & 0xF);
  config.ipv4_protocol  = uint8_t((word >> 4) & 0xF);
  config.ipv6_protocol  = uint8_t((word >> 8) & 0xF);
  return config;
}

bool ParseConfig::operator==(const ParseConfig& other) const {
  return encode() == other.encode();
}

// ----------------------------------------------------------------------------
// Builders
// ----------------------------------------------------------------------------
namespace {

Descriptor chain_end() {
  Descriptor d;
  for (Onward& entry : d.onward)
    entry = {0, NEXT_NONE};
  d.default_next = NEXT_TERMINAL;
  return d;
}

void addresses(Descriptor& d, uint16_t src_offset, uint16_t dst_offset, uint8_t width,
               uint16_t proto_offset) {
  d.src_addr_valid  = true;
  d.src_addr_offset = src_offset;
  d.src_addr_width  = width;
  d.dst_addr_valid  = true;
  d.dst_addr_offset = dst_offset;
  d.dst_addr_width  = width;
  d.proto_valid     = true;
  d.proto_offset    = proto_offset;
  d.proto_width_m1  = 7;
}

void ports(Descriptor& d) {
  d.src_port_valid    = true;
  d.src_port_offset   = 0;
  d.src_port_width_m1 = 15;
  d.dst_port_valid    = true;
  d.dst_port_offset   = 16;
  d.dst_port_width_m1 = 15;
}

void next_byte(Descriptor& d, uint8_t offset, uint8_t mask) {
  d.next_offset = offset;
  d.next_mask   = mask;
}

void next_word(Descriptor& d, uint8_t offset) {
  d.next_offset = offset;
  d.next_wide   = true;
  d.next_mask   = 0xFF;
}

void scaled(Descriptor& d, uint8_t base, uint8_t offset, uint8_t mask, uint8_t rshift,
            uint8_t lshift) {
  d.len_rule   = LEN_SCALED;
  d.len_base   = base;
  d.len_offset = offset;
  d.len_mask   = mask;
  d.len_rshift = rshift;
  d.len_lshift = lshift;
}

}  // namespace

Descriptor terminal_descriptor() { return chain_end(); }

Descriptor ethernet_descriptor() {
  Descriptor d = chain_end();
  d.len_base = 14;
  next_word(d, 12);
  d.onward[0] = {0x0800, PROTO_IPV4};
  d.onward[1] = {0x86DD, PROTO_IPV6};
  d.onward[2] = {0x8100, PROTO_CTAG};
  d.onward[3] = {0x88A8, PROTO_STAG};
  return d;
}

Descriptor vlan_descriptor() {
  Descriptor d = ethernet_descriptor();
  d.len_base    = 4;
  d.next_offset = 2;
  return d;
}

Descriptor ipv4_descriptor() {
  Descriptor d = chain_end();
  scaled(d, 0, 0, 0x0F, 0, 2);
  next_byte(d, 9, 0xFF);
  d.onward[0] = {6, PROTO_TCP};
  d.onward[1] = {17, PROTO_UDP};
  d.onward[2] = {47, PROTO_GRE};
  d.onward[3] = {4, PROTO_IPV4};
  addresses(d, 96, 128, 32, 72);
  return d;
}

Descriptor ipv6_descriptor() {
  Descriptor d = chain_end();
  d.len_base = 40;
  next_byte(d, 6, 0xFF);
  d.onward[0] = {6, PROTO_TCP};
  d.onward[1] = {17, PROTO_UDP};
  d.onward[2] = {47, PROTO_GRE};
  d.onward[3] = {41, PROTO_IPV6};
  addresses(d, 64, 192, 128, 48);
  return d;
}

Descriptor udp_descriptor() {
  Descriptor d = chain_end();
  d.len_base = 8;
  next_word(d, 2);
  d.onward[0] = {4789, PROTO_VXLAN};
  d.onward[1] = {2152, PROTO_GTPU};
  ports(d);
  return d;
}

Descriptor tcp_descriptor() {
  Descriptor d = chain_end();
  scaled(d, 0, 12, 0xF0, 4, 2);
  ports(d);
  return d;
}

Descriptor gre_descriptor() {
  Descriptor d = chain_end();
  d.len_rule   = LEN_FLAG_COUNT;
  d.len_base   = 4;
  d.len_offset = 0;
  d.len_mask   = 0xB0;
  next_word(d, 2);
  d.onward[0] = {0x0800, PROTO_IPV4};
  d.onward[1] = {0x86DD, PROTO_IPV6};
  d.onward[2] = {0x6558, PROTO_ETHERNET};
  return d;
}

Descriptor vxlan_descriptor() {
  Descriptor d = chain_end();
  d.len_base     = 8;
  d.default_next = PROTO_ETHERNET;
  return d;
}

Descriptor gtpu_descriptor() {
  Descriptor d = chain_end();
  d.len_base = 8;
  next_byte(d, 0, 0x07);
  d.onward[0]    = {0, NEXT_IP_BY_VERSION};
  d.default_next = PROTO_GTPU_OPTION;
  return d;
}

Descriptor gtpu_option_descriptor() {
  Descriptor d = chain_end();
  d.len_base = 4;
  next_byte(d, 3, 0xFF);
  d.onward[0]    = {0, NEXT_IP_BY_VERSION};
  d.default_next = PROTO_GTPU_EXTENSION;
  return d;
}

Descriptor gtpu_extension_descriptor() {
  Descriptor d = chain_end();
  scaled(d, 0, 0, 0xFF, 0, 2);
  next_byte(d, 0, 0xFF);
  d.next_from_end = true;
  d.onward[0]     = {0, NEXT_IP_BY_VERSION};
  d.default_next  = PROTO_GTPU_EXTENSION;
  return d;
}

Descriptor geneve_descriptor() {
  Descriptor d = chain_end();
  scaled(d, 8, 0, 0x3F, 0, 2);
  next_word(d, 2);
  d.onward[0] = {0x6558, PROTO_ETHERNET};
  d.onward[1] = {0x0800, PROTO_IPV4};
  d.onward[2] = {0x86DD, PROTO_IPV6};
  return d;
}

Descriptor vxlan_gpe_descriptor() {
  Descriptor d = chain_end();
  d.len_base = 8;
  next_byte(d, 3, 0xFF);
  d.onward[0] = {0x01, PROTO_IPV4};
  d.onward[1] = {0x02, PROTO_IPV6};
  d.onward[2] = {0x03, PROTO_ETHERNET};
  return d;
}

Table default_table(uint16_t window) {
  Table table;
  for (Descriptor& d : table.descriptors)
    d = terminal_descriptor();
  table.descriptors[PROTO_ETHERNET]       = ethernet_descriptor();
  table.descriptors[PROTO_CTAG]           = vlan_descriptor();
  table.descriptors[PROTO_STAG]           = vlan_descriptor();
  table.descriptors[PROTO_IPV4]           = ipv4_descriptor();
  table.descriptors[PROTO_IPV6]           = ipv6_descriptor();
  table.descriptors[PROTO_UDP]            = udp_descriptor();
  table.descriptors[PROTO_TCP]            = tcp_descriptor();
  table.descriptors[PROTO_GRE]            = gre_descriptor();
  table.descriptors[PROTO_VXLAN]          = vxlan_descriptor();
  table.descriptors[PROTO_GTPU]           = gtpu_descriptor();
  table.descriptors[PROTO_GTPU_OPTION]    = gtpu_option_descriptor();
  table.descriptors[PROTO_GTPU_EXTENSION] = gtpu_extension_descriptor();
  table.config.first_protocol = PROTO_ETHERNET;
  table.config.ipv4_protocol  = PROTO_IPV4;
  table.config.ipv6_protocol  = PROTO_IPV6;
  table.window = window > WINDOW_MAX ? uint16_t(WINDOW_MAX) : window;
  return table;
}

void add_geneve(Table& table) {
  table.descriptors[PROTO_GENEVE] = geneve_descriptor();
  table.descriptors[PROTO_UDP].onward[2] = {6081, PROTO_GENEVE};
}

void add_vxlan_gpe(Table& table) {
  table.descriptors[PROTO_VXLAN_GPE] = vxlan_gpe_descriptor();
  table.descriptors[PROTO_UDP].onward[3] = {4790, PROTO_VXLAN_GPE};
}

const char* protocol_name(unsigned id) {
  static const char* const names[PROTOCOLS] = {
      "ethernet", "ctag", "stag",   "ipv4",        "ipv6",           "udp", "tcp", "gre",
      "vxlan",    "gtpu", "gtpu_opt", "gtpu_ext", "geneve", "vxlan_gpe", "p14", "p15"};
  return id < PROTOCOLS ? names[id] : "?";
}

}  // namespace npb
