// ============================================================================
// model.h : bit-exact reference model, builders and checker
// ============================================================================

#ifndef NPB_MODEL_H
#define NPB_MODEL_H

#include <array>
#include <cstddef>
#include <cstdint>
#include <iosfwd>
#include <stdexcept>
#include <string>
#include <vector>

// The Makefile reads the stage count from the RTL package and passes it in.
#ifndef NPB_STAGES
#error "NPB_STAGES is not defined; build through model/Makefile, which reads it from npb_pkg.sv"
#endif

namespace npb {

using Bytes = std::vector<uint8_t>;

// ----------------------------------------------------------------------------
// Sizes and constants
// ----------------------------------------------------------------------------
constexpr unsigned PORTS          = 8;
constexpr unsigned LANES          = 2;
constexpr unsigned PORTS_PER_LANE = 4;
constexpr unsigned STAGES         = NPB_STAGES;
constexpr unsigned PROTOCOLS      = 16;
constexpr unsigned FRAME_MIN      = 60;
constexpr unsigned FRAME_MAX      = 1996;
constexpr unsigned BUCKETS        = 2048;

static_assert(STAGES >= 1 && STAGES <= 15, "header_count is a 4-bit trace field");

constexpr unsigned STAMP_SHIFT    = 5;
constexpr unsigned STAMP_BITS     = 13;
constexpr unsigned STAMP_MODULUS  = 1u << STAMP_BITS;
constexpr unsigned WINDOW_MAX     = 3437;
constexpr unsigned Q_UNITS        = 172;
constexpr unsigned SCRUB_AGE      = WINDOW_MAX + 2 * Q_UNITS;

constexpr unsigned BANKS          = 8;
constexpr unsigned BANK_BUCKETS   = 512;
constexpr unsigned WAYS           = 4;
constexpr unsigned TAG_BITS       = 23;

constexpr unsigned DESCRIPTOR_WORDS = 7;

// next codes
constexpr uint8_t NEXT_TERMINAL      = 16;
constexpr uint8_t NEXT_IP_BY_VERSION = 17;
constexpr uint8_t NEXT_NONE          = 31;

// length rules
constexpr uint8_t LEN_FIXED      = 0;
constexpr uint8_t LEN_SCALED     = 1;
constexpr uint8_t LEN_FLAG_COUNT = 2;
constexpr uint8_t LEN_FLAG_ANY   = 3;

// register word addresses
constexpr uint32_t REG_ID              = 0x000000;
constexpr uint32_t REG_COMMIT          = 0x000002;
constexpr uint32_t REG_GENERATION      = 0x000003;
constexpr uint32_t REG_PORT_MODE       = 0x000004;
constexpr uint32_t REG_HEALTH          = 0x000005;
constexpr uint32_t REG_WINDOW          = 0x000008;
constexpr uint32_t REG_PARSE_CONFIG    = 0x00000A;
constexpr uint32_t REG_DOMAIN_RESET    = 0x00000B;
constexpr uint32_t REG_REJOIN_US       = 0x00000C;
constexpr uint32_t REG_DESCRIPTOR_BASE = 0x000100;  // + 8 * protocol + word
constexpr uint32_t REG_BUCKET_BASE     = 0x001000;  // + bucket

// ----------------------------------------------------------------------------
// Default protocol identifiers
// ----------------------------------------------------------------------------
// Identifiers 14 and 15 are free. GENEVE and VXLAN_GPE are not in the
// default table and are added by add_geneve() and add_vxlan_gpe().
enum Protocol : uint8_t {
  PROTO_ETHERNET       = 0,
  PROTO_CTAG           = 1,
  PROTO_STAG           = 2,
  PROTO_IPV4           = 3,
  PROTO_IPV6           = 4,
  PROTO_UDP            = 5,
  PROTO_TCP            = 6,
  PROTO_GRE            = 7,
  PROTO_VXLAN          = 8,
  PROTO_GTPU           = 9,
  PROTO_GTPU_OPTION    = 10,
  PROTO_GTPU_EXTENSION = 11,
  PROTO_GENEVE         = 12,
  PROTO_VXLAN_GPE      = 13
};

const char* protocol_name(unsigned id);  // default names, "p14" and "p15" for free

// ----------------------------------------------------------------------------
// CRCs and frame digest
// ----------------------------------------------------------------------------
// Both reflected, initial all ones, final inversion. The crc argument chains
// calls as zlib crc32() does (pass the previous result, 0 to start).
uint32_t crc32(const uint8_t* data, size_t size, uint32_t crc = 0);
uint32_t crc32c(const uint8_t* data, size_t size, uint32_t crc = 0);
uint32_t crc32(const Bytes& data);
uint32_t crc32c(const Bytes& data);

struct DigestSpan {
  size_t start = 0;  // first digested byte
  size_t end   = 0;  // one past the last digested byte (end >= start)
};

// frame holds the bytes from the destination MAC to the last byte before FCS
DigestSpan digest_span(const Bytes& frame);
Bytes      digest_bytes(const Bytes& frame);        // span with TTL etc. zeroed
uint64_t   frame_digest(const Bytes& frame);        // [63:32] CRC-32C, [31:0] CRC-32

// ----------------------------------------------------------------------------
// Protocol descriptor and parse configuration
// ----------------------------------------------------------------------------
struct Onward {
  uint16_t value = 0;
  uint8_t  next  = 0;   // five-bit next code
};

// Field widths are those of tarim-npb Data Formats, section 4. encode() masks every field
// to its width, decode() ignores bits above 215.
struct Descriptor {
  // parse part
  uint8_t  len_rule       = LEN_FIXED;
  uint8_t  len_base       = 0;
  uint8_t  len_offset     = 0;
  uint8_t  len_mask       = 0;
  uint8_t  len_rshift     = 0;
  uint8_t  len_lshift     = 0;
  bool     next_from_end  = false;
  uint8_t  next_offset    = 0;
  bool     next_wide      = false;
  uint8_t  next_mask      = 0;
  std::array<Onward, 4> onward{};
  uint8_t  default_next   = 0;

  // extraction part
  bool     src_addr_valid    = false;
  uint16_t src_addr_offset   = 0;  // bits from the header start
  uint8_t  src_addr_width    = 0;  // bits, multiple of 8, 8 to 128
  bool     dst_addr_valid    = false;
  uint16_t dst_addr_offset   = 0;
  uint8_t  dst_addr_width    = 0;
  bool     proto_valid       = false;
  uint16_t proto_offset      = 0;
  uint8_t  proto_width_m1    = 0;
  bool     src_port_valid    = false;
  uint16_t src_port_offset   = 0;
  uint8_t  src_port_width_m1 = 0;
  bool     dst_port_valid    = false;
  uint16_t dst_port_offset   = 0;
  uint8_t  dst_port_width_m1 = 0;
  uint8_t  reserved          = 0;

  std::array<uint32_t, DESCRIPTOR_WORDS> encode() const;
  static Descriptor decode(const std::array<uint32_t, DESCRIPTOR_WORDS>& words);

  bool is_network() const { return src_addr_valid && dst_addr_valid; }
  bool is_transport() const { return src_port_valid || dst_port_valid; }
  bool operator==(const Descriptor& other) const;
  bool operator!=(const Descriptor& other) const { return !(*this == other); }
};

// A descriptor that ends the chain, with fixed length 0, every onward NONE,
// default TERMINAL and nothing extracted.
Descriptor terminal_descriptor();

struct ParseConfig {
  uint8_t first_protocol = 0;
  uint8_t ipv4_protocol  = 0;
  uint8_t ipv6_protocol  = 0;

  uint32_t encode() const;
  static ParseConfig decode(uint32_t word);
  bool operator==(const ParseConfig& other) const;
};

// One committed (or shadow) table, which is what a frame sees in its
// generation. A default-constructed Table is the reset state, with all-zero
// descriptors and parse configuration and window 0.
struct Table {
  std::array<Descriptor, PROTOCOLS> descriptors{};
  ParseConfig config;
  uint16_t    window = 0;  // stamp units, at most WINDOW_MAX
};

// ----------------------------------------------------------------------------
// Builders for the default protocol set
// ----------------------------------------------------------------------------
Descriptor ethernet_descriptor();       // 14 bytes, Ethertype at 12
Descriptor vlan_descriptor();           // C-tag and S-tag, 4 bytes, next at 2
Descriptor ipv4_descriptor();           // IHL * 4, protocol at byte 9
Descriptor ipv6_descriptor();           // 40 bytes, next header at byte 6
Descriptor udp_descriptor();            // 8 bytes, destination port at byte 2
Descriptor tcp_descriptor();            // data offset * 4, terminal
Descriptor gre_descriptor();            // 4 + 4 per C, K, S flag
Descriptor vxlan_descriptor();          // 8 bytes, then Ethernet
Descriptor gtpu_descriptor();           // 8 bytes, E S PN flags
Descriptor gtpu_option_descriptor();    // 4 bytes, next extension at byte 3
Descriptor gtpu_extension_descriptor(); // byte 0 * 4, next type at last byte
Descriptor geneve_descriptor();         // 8 + option length * 4
Descriptor vxlan_gpe_descriptor();      // 8 bytes, next protocol at byte 3

// Identifiers 0 to 11 as listed, 12 to 15 terminal_descriptor(),
// first_protocol Ethernet, ipv4_protocol IPv4, ipv6_protocol IPv6.
Table default_table(uint16_t window = 0);

// Writes descriptor 12 (Geneve) and onward entry 2 of UDP (port 6081).
// Nothing else changes, so the update is descriptor writes alone.
void add_geneve(Table& table);

// Writes descriptor 13 (VXLAN-GPE) and onward entry 3 of UDP (port 4790).
void add_vxlan_gpe(Table& table);

// ----------------------------------------------------------------------------
// Parser and flow key
// ----------------------------------------------------------------------------
struct Header {
  uint8_t  protocol    = 0;
  uint32_t offset      = 0;      // first byte, from the frame start
  uint32_t length      = 0;      // bytes
  bool     truncated   = false;  // offset + length > frame length
  uint32_t next_value  = 0;      // next field after the mask (0 if truncated)
  uint8_t  next_code   = 0;      // raw code chosen by the onward entries
};

// Fields of one level. Addresses are right-aligned in 16 big-endian bytes
// (byte 15 is the least significant).
struct FlowFields {
  std::array<uint8_t, 16> src_addr{};
  std::array<uint8_t, 16> dst_addr{};
  uint8_t  proto    = 0;
  uint16_t src_port = 0;
  uint16_t dst_port = 0;
  bool operator==(const FlowFields& other) const;
};

enum class ChainEnd : uint8_t {
  TERMINAL,     // next code TERMINAL, reserved or NONE default
  NOT_IP,       // IP_BY_VERSION found a first nibble other than 4 or 6
  TRUNCATED,    // last header ran past the frame end
  TOO_DEEP      // STAGES headers walked and the chain continued
};

struct ParseResult {
  std::vector<Header> headers;   // walked headers, header_count of them
  unsigned header_count = 0;
  bool     too_deep     = false;
  bool     truncated    = false;
  ChainEnd end          = ChainEnd::TERMINAL;
  bool       has_network = false;
  int        outer_level  = -1;  // index into headers of the first network header
  int        latest_level = -1;  // index of the last network header
  FlowFields outer;
  FlowFields latest;
  FlowFields key;                // the level used, all zero without a network header
};

ParseResult parse(const Bytes& frame, const Table& table, unsigned stages = STAGES);

// Header length and next code of one descriptor at a given frame offset.
// Bytes outside the frame read as zero.
uint32_t header_length(const Descriptor& descriptor, const Bytes& frame, uint32_t offset);
uint32_t next_field(const Descriptor& descriptor, const Bytes& frame,
                    uint32_t offset, uint32_t length);
uint8_t  next_code(const Descriptor& descriptor, uint32_t field_value);

std::array<uint8_t, 37> key_bytes(const FlowFields& fields);
uint32_t flow_hash(const FlowFields& fields);
inline unsigned bucket_index(uint32_t hash) { return hash & (BUCKETS - 1); }

// ----------------------------------------------------------------------------
// Bucket table and tool-port selection
// ----------------------------------------------------------------------------
// An entry is eight 3-bit ports, choice j in bits 3j+2:3j.
uint32_t make_bucket_entry(const std::array<uint8_t, PORTS>& choices);
unsigned bucket_choice(uint32_t entry, unsigned choice);

// First live choice, or -1 when none is live.
int select_port(uint32_t entry, uint8_t live_mask);

struct BucketTable {
  std::array<uint32_t, BUCKETS> entries{};  // all zero at reset
  int select(uint32_t hash, uint8_t live_mask) const {
    return select_port(entries[bucket_index(hash)], live_mask);
  }
};

// Weighted build. Weight 0 means the port is never chosen before a weighted
// one. Deterministic, with the tie rules of tarim-npb Reference Model, section 5.
BucketTable build_bucket_table(const std::array<unsigned, PORTS>& weights);

// ----------------------------------------------------------------------------
// Digest table
// ----------------------------------------------------------------------------
inline uint16_t stamp_of(uint32_t timestamp) {
  return static_cast<uint16_t>((timestamp >> STAMP_SHIFT) & (STAMP_MODULUS - 1));
}

struct DigestFields {
  unsigned bank_a = 0, bank_b = 0;
  unsigned bucket_a = 0, bucket_b = 0;
  uint32_t tag = 0;   // never 0
};
DigestFields digest_fields(uint64_t digest);

struct DigestEntry {
  uint32_t tag   = 0;  // 0 = invalid
  uint16_t stamp = 0;
  uint64_t pack() const { return (uint64_t(tag) << 13) | stamp; }  // 36 bits
};

struct LookupResult {
  bool     copy     = false;
  bool     inserted = false;
  bool     evicted  = false;   // the insertion overwrote a live way
  unsigned bank     = 0;       // where it matched or was inserted
  unsigned bucket   = 0;
  unsigned way      = 0;
};

// Age rules of tarim-npb Data Formats, section 1.2, with stamps mod 8192.
bool     entry_live(const DigestEntry& entry, uint16_t stamp, uint16_t window);
bool     entry_free(const DigestEntry& entry, uint16_t stamp, uint16_t window);
unsigned age_key(const DigestEntry& entry, uint16_t stamp);

class DigestTable {
 public:
  DigestTable();
  void clear();

  // Error frames look up but never insert. window is at most WINDOW_MAX.
  LookupResult lookup(uint64_t digest, uint16_t stamp, uint16_t window, bool error);

  // The lookup as the hardware makes it, scrubber included: entries older
  // than SCRUB_AGE against the newest timestamp seen are cleared first.
  // Timestamps are ts[31:0] and must be given in arrival order.
  LookupResult lookup_timed(uint64_t digest, uint32_t timestamp, uint16_t window, bool error);

  // Invalidates every valid entry with (now - stamp) mod 8192 > SCRUB_AGE.
  // now must not be older than any stored stamp. Returns entries cleared.
  unsigned scrub(uint16_t now_stamp);

  const DigestEntry& entry(unsigned bank, unsigned bucket, unsigned way) const;
  void set_entry(unsigned bank, unsigned bucket, unsigned way, const DigestEntry& value);
  unsigned valid_entries() const;

 private:
  std::vector<DigestEntry> entries_;
  std::vector<uint64_t>    full_stamps_;   // unwrapped stamps of the entries
  uint64_t                 newest_ = 0;    // unwrapped newest timestamp
  bool                     seen_   = false;
};

// ----------------------------------------------------------------------------
// Trace record
// ----------------------------------------------------------------------------
struct TraceRecord {
  uint32_t timestamp    = 0;
  uint32_t hash         = 0;
  uint8_t  ingress_port = 0;
  uint8_t  tool_port    = 0;
  uint8_t  live_mask    = 0;
  uint8_t  generation   = 0;
  uint16_t length       = 0;
  uint8_t  header_count = 0;
  bool     too_deep     = false;
  bool     truncated    = false;
  bool     error        = false;
  bool     copy         = false;
  bool     no_live      = false;
  bool     evicted      = false;
  bool     forwarded    = false;
  uint8_t  lane         = 0;
  uint8_t  reserved     = 0;
  uint16_t digest_low   = 0;

  std::array<uint32_t, 4> pack() const;       // word 0 = bits 31:0
  static TraceRecord unpack(const std::array<uint32_t, 4>& words);
  std::string to_hex() const;                 // 32 hex digits, bit 127 first
  static TraceRecord from_hex(const std::string& text);  // throws ParseError
  bool operator==(const TraceRecord& other) const;
  bool operator!=(const TraceRecord& other) const { return !(*this == other); }
};

// Differences as "field=got/expected" items, empty when equal.
std::vector<std::string> record_differences(const TraceRecord& got,
                                            const TraceRecord& expected);

inline unsigned lane_of(unsigned port) { return port / PORTS_PER_LANE; }

// Expected record of one frame entering a lane. Runs the lookup on digests
// (inserting unless error), so frames must be given in trace order.
TraceRecord expected_record(const Bytes& frame, unsigned ingress_port, bool error,
                            const Table& table, uint8_t generation,
                            uint32_t timestamp, uint8_t live_mask,
                            const BucketTable& buckets, DigestTable& digests,
                            unsigned stages = STAGES);

// ----------------------------------------------------------------------------
// Host writes and register replay
// ----------------------------------------------------------------------------
struct HostWrite {
  uint32_t address = 0;
  uint32_t data    = 0;
};

// Descriptor words, PARSE_CONFIG and WINDOW of a table, in that order.
std::vector<HostWrite> table_writes(const Table& table);
// Only the words that differ between two tables, in the same order.
std::vector<HostWrite> table_update_writes(const Table& from, const Table& to);
std::vector<HostWrite> bucket_writes(const BucketTable& buckets);

// Replays host writes to the shadow table, commits, port mode, health and
// bucket table.
class HostModel {
 public:
  HostModel();
  void write(uint32_t address, uint32_t data);
  void commit();                              // shadow becomes a new generation

  const Table& shadow() const { return shadow_; }
  size_t commits() const { return generations_.size() - 1; }
  const Table& generation(size_t commit_count) const;  // 0 = reset table

  uint8_t port_mode() const { return port_mode_; }
  uint8_t health() const { return health_; }
  uint8_t domain_reset() const { return domain_reset_; }
  uint16_t rejoin_us() const { return rejoin_us_; }
  const BucketTable& buckets() const { return buckets_; }

 private:
  Table shadow_;
  std::vector<Table> generations_;
  std::array<std::array<uint32_t, DESCRIPTOR_WORDS>, PROTOCOLS> words_{};
  uint8_t  port_mode_    = 0x00;
  uint8_t  health_       = 0xFF;
  uint8_t  domain_reset_ = 0x00;
  uint16_t rejoin_us_    = 100;
  BucketTable buckets_;
};

// ----------------------------------------------------------------------------
// Test files
// ----------------------------------------------------------------------------
struct ParseError : std::runtime_error {
  using std::runtime_error::runtime_error;
};

struct StimulusEvent {
  char     kind    = 0;      // F S L W R C D E
  size_t   line    = 0;      // line number of the event in its file
  uint64_t time_ns = 0;
  unsigned port    = 0;      // F S L
  unsigned flags   = 0;      // F, bit 0 bad FCS, bit 1 RX_ER
  unsigned value   = 0;      // S speed, L up
  uint32_t address = 0;      // W R
  uint32_t data    = 0;      // W data, R expect
  uint32_t mask    = 0;      // R
  std::string domain;        // D
  Bytes    bytes;            // F
};

constexpr unsigned FLAG_BAD_FCS = 1;
constexpr unsigned FLAG_RX_ER   = 2;

std::vector<StimulusEvent> read_stimulus(std::istream& in);   // throws ParseError
std::vector<StimulusEvent> read_stimulus_file(const std::string& path);

// Writes events in the syntax of tarim-npb Data Formats, section 9.1.
class StimulusWriter {
 public:
  explicit StimulusWriter(std::ostream& out) : out_(out) {}
  void comment(const std::string& text);
  void frame(unsigned port, uint64_t time_ns, unsigned flags, const Bytes& bytes);
  void speed(unsigned port, uint64_t time_ns, unsigned mbps);
  void link(unsigned port, uint64_t time_ns, bool up);
  void write(uint64_t time_ns, uint32_t address, uint32_t data);
  void write(uint64_t time_ns, const std::vector<HostWrite>& writes);
  void read(uint64_t time_ns, uint32_t address, uint32_t mask, uint32_t expect);
  void commit(uint64_t time_ns);
  void reset(uint64_t time_ns, const std::string& domain);
  void end(uint64_t time_ns);
 private:
  std::ostream& out_;
};

struct TxFrame {
  size_t   line    = 0;
  unsigned port    = 0;
  uint64_t time_ns = 0;
  Bytes    bytes;
};

std::vector<TraceRecord> read_trace(std::istream& in);      // throws ParseError
std::vector<TxFrame>     read_tx(std::istream& in);         // throws ParseError

// Hex helpers. to_hex gives lower-case pairs without spaces, from_hex
// accepts an even number of hex digits and throws ParseError otherwise.
std::string to_hex(const Bytes& bytes);
Bytes       from_hex(const std::string& text);

// ----------------------------------------------------------------------------
// Checker (npb_check)
// ----------------------------------------------------------------------------
struct CheckResult {
  uint64_t passed         = 0;  // records and transmitted frames that matched
  uint64_t failed         = 0;  // one per MISS line
  uint64_t egress_dropped = 0;  // forwarded records missing from tx.txt
  uint64_t excused        = 0;  // frames without record for a stated reason
  std::vector<std::string> misses;  // "MISS <kind> <details>"
  std::vector<std::string> notes;   // "NOTE ..." lines, not failures
};

CheckResult check(const std::vector<StimulusEvent>& stimulus,
                  const std::vector<TraceRecord>& trace,
                  const std::vector<TxFrame>& tx,
                  unsigned stages = STAGES);

// Reads <case_dir>/stimulus.txt, trace and tx, runs check(), prints the
// misses and the summary line to out and returns the exit status (0 or 1).
// Any unreadable file or line is a failure with status 1.
int run_check(const std::string& case_dir, const std::string& trace_path,
              const std::string& tx_path, std::ostream& out,
              unsigned stages = STAGES);

}  // namespace npb

#endif
