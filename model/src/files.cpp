// ============================================================================
// files.cpp : stimulus, trace and tx file reading and writing
// ============================================================================

#include "npb/model.h"

#include <cctype>
#include <fstream>
#include <istream>
#include <ostream>
#include <sstream>

namespace npb {

// ----------------------------------------------------------------------------
// Hex
// ----------------------------------------------------------------------------
std::string to_hex(const Bytes& bytes) {
  static const char digits[] = "0123456789abcdef";
  std::string text;
  text.reserve(bytes.size() * 2);
  for (uint8_t b : bytes) {
    text.push_back(digits[b >> 4]);
    text.push_back(digits[b & 15]);
  }
  return text;
}

namespace {

int hex_digit(char c) {
  if (c >= '0' && c <= '9')
    return c - '0';
  if (c >= 'a' && c <= 'f')
    return c - 'a' + 10;
  if (c >= 'A' && c <= 'F')
    return c - 'A' + 10;
  return -1;
}

}  // namespace

Bytes from_hex(const std::string& text) {
  if (text.size() % 2)
    throw ParseError("odd number of hex digits");
  Bytes bytes(text.size() / 2);
  for (size_t i = 0; i < bytes.size(); ++i) {
    int high = hex_digit(text[2 * i]);
    int low  = hex_digit(text[2 * i + 1]);
    if (high < 0 || low < 0)
      throw ParseError("bad hex digit near '" + text.substr(2 * i, 2) + "'");
    bytes[i] = uint8_t(high << 4 | low);
  }
  return bytes;
}

// ----------------------------------------------------------------------------
// Line tokens
// ----------------------------------------------------------------------------
namespace {

struct Line {
  size_t number = 0;
  std::vector<std::string> tokens;
};

std::string strip(std::string text) {
  while (!text.empty() && (text.back() == '\r' || text.back() == ' ' || text.back() == '\t'))
    text.pop_back();
  return text;
}

std::vector<std::string> split(const std::string& text, size_t number) {
  std::vector<std::string> tokens;
  std::string current;
  for (char c : text) {
    if (c == ' ') {
      if (current.empty())
        throw ParseError("line " + std::to_string(number) + ": empty token");
      tokens.push_back(current);
      current.clear();
    } else {
      current.push_back(c);
    }
  }
  if (current.empty())
    throw ParseError("line " + std::to_string(number) + ": empty token");
  tokens.push_back(current);
  return tokens;
}

[[noreturn]] void fail(size_t number, const std::string& message) {
  throw ParseError("line " + std::to_string(number) + ": " + message);
}

uint64_t decimal(const std::string& token, size_t number, uint64_t limit) {
  if (token.empty() || token.size() > 20)
    fail(number, "bad number '" + token + "'");
  uint64_t value = 0;
  for (char c : token) {
    if (c < '0' || c > '9')
      fail(number, "bad decimal number '" + token + "'");
    value = value * 10 + unsigned(c - '0');
  }
  if (value > limit)
    fail(number, "value " + token + " out of range");
  return value;
}

uint32_t hexadecimal(const std::string& token, size_t number) {
  std::string digits = token;
  if (digits.size() > 2 && digits[0] == '0' && (digits[1] == 'x' || digits[1] == 'X'))
    digits = digits.substr(2);
  if (digits.empty() || digits.size() > 8)
    fail(number, "bad hex number '" + token + "'");
  uint32_t value = 0;
  for (char c : digits) {
    int d = hex_digit(c);
    if (d < 0)
      fail(number, "bad hex number '" + token + "'");
    value = value << 4 | unsigned(d);
  }
  return value;
}

Bytes hex_line(const std::string& text, size_t number) {
  std::string digits;
  for (char c : text)
    if (c != ' ')
      digits.push_back(c);
  try {
    return from_hex(digits);
  } catch (const ParseError& e) {
    fail(number, e.what());
  }
}

void expect_count(const Line& line, size_t count) {
  if (line.tokens.size() != count)
    fail(line.number, "'" + line.tokens[0] + "' needs " + std::to_string(count - 1) +
                          " fields, got " + std::to_string(line.tokens.size() - 1));
}

constexpr uint64_t TIME_LIMIT = ~uint64_t(0) / 2;

}  // namespace

// ----------------------------------------------------------------------------
// Stimulus
// ----------------------------------------------------------------------------
std::vector<StimulusEvent> read_stimulus(std::istream& in) {
  std::vector<StimulusEvent> events;
  std::string text;
  size_t number = 0;
  StimulusEvent* pending = nullptr;

  while (std::getline(in, text)) {
    ++number;
    text = strip(text);

    // hex line of the frame above
    if (pending) {
      Bytes bytes = hex_line(text, number);
      if (bytes.size() != pending->bytes.size())
        fail(number, "frame of " + std::to_string(pending->bytes.size()) + " bytes has " +
                         std::to_string(bytes.size()) + " bytes of hex");
      pending->bytes = bytes;
      pending = nullptr;
      continue;
    }
    if (text.empty() || text[0] == '#')
      continue;

    Line line{number, split(text, number)};
    const std::string& kind = line.tokens[0];
    StimulusEvent e;
    e.line = number;
    if (kind.size() != 1)
      fail(number, "unknown event '" + kind + "'");
    e.kind = kind[0];

    switch (e.kind) {
      case 'F':
        expect_count(line, 5);
        e.port    = unsigned(decimal(line.tokens[1], number, PORTS - 1));
        e.time_ns = decimal(line.tokens[2], number, TIME_LIMIT);
        e.flags   = unsigned(decimal(line.tokens[3], number, 3));
        e.bytes.resize(size_t(decimal(line.tokens[4], number, 65535)));
        break;
      case 'S':
        expect_count(line, 4);
        e.port    = unsigned(decimal(line.tokens[1], number, PORTS - 1));
        e.time_ns = decimal(line.tokens[2], number, TIME_LIMIT);
        e.value   = unsigned(decimal(line.tokens[3], number, 1000));
        if (e.value != 10 && e.value != 100 && e.value != 1000)
          fail(number, "speed must be 10, 100 or 1000");
        break;
      case 'L':
        expect_count(line, 4);
        e.port    = unsigned(decimal(line.tokens[1], number, PORTS - 1));
        e.time_ns = decimal(line.tokens[2], number, TIME_LIMIT);
        e.value   = unsigned(decimal(line.tokens[3], number, 1));
        break;
      case 'W':
        expect_count(line, 4);
        e.time_ns = decimal(line.tokens[1], number, TIME_LIMIT);
        e.address = hexadecimal(line.tokens[2], number);
        e.data    = hexadecimal(line.tokens[3], number);
        if (e.address > 0xFFFFFF)
          fail(number, "address above 24 bits");
        break;
      case 'R':
        expect_count(line, 5);
        e.time_ns = decimal(line.tokens[1], number, TIME_LIMIT);
        e.address = hexadecimal(line.tokens[2], number);
        e.mask    = hexadecimal(line.tokens[3], number);
        e.data    = hexadecimal(line.tokens[4], number);
        if (e.address > 0xFFFFFF)
          fail(number, "address above 24 bits");
        break;
      case 'C':
      case 'E':
        expect_count(line, 2);
        e.time_ns = decimal(line.tokens[1], number, TIME_LIMIT);
        break;
      case 'D': {
        expect_count(line, 3);
        e.time_ns = decimal(line.tokens[1], number, TIME_LIMIT);
        e.domain  = line.tokens[2];
        bool receive = e.domain.size() == 3 && e.domain.compare(0, 2, "rx") == 0 &&
                       e.domain[2] >= '0' && e.domain[2] <= '7';
        if (!receive && e.domain != "tx" && e.domain != "sdram")
          fail(number, "unknown domain '" + e.domain + "'");
        if (receive)
          e.port = unsigned(e.domain[2] - '0');
        break;
      }
      default:
        fail(number, "unknown event '" + kind + "'");
    }
    events.push_back(std::move(e));
    if (events.back().kind == 'F')
      pending = &events.back();
  }
  if (pending)
    fail(number, "frame without its hex line");
  return events;
}

std::vector<StimulusEvent> read_stimulus_file(const std::string& path) {
  std::ifstream in(path);
  if (!in)
    throw ParseError("cannot open " + path);
  try {
    return read_stimulus(in);
  } catch (const ParseError& e) {
    throw ParseError(path + ": " + e.what());
  }
}

// ----------------------------------------------------------------------------
// Stimulus writer
// ----------------------------------------------------------------------------
namespace {

std::string hex_word(uint32_t value) {
  char text[16];
  std::snprintf(text, sizeof text, "%06x", value);
  return text;
}

std::string hex_data(uint32_t value) {
  char text[16];
  std::snprintf(text, sizeof text, "%08x", value);
  return text;
}

}  // namespace

void StimulusWriter::comment(const std::string& text) { out_ << "# " << text << '\n'; }

void StimulusWriter::frame(unsigned port, uint64_t time_ns, unsigned flags, const Bytes& bytes) {
  out_ << "F " << port << ' ' << time_ns << ' ' << flags << ' ' << bytes.size() << '\n'
       << to_hex(bytes) << '\n';
}

void StimulusWriter::speed(unsigned port, uint64_t time_ns, unsigned mbps) {
  out_ << "S " << port << ' ' << time_ns << ' ' << mbps << '\n';
}

void StimulusWriter::link(unsigned port, uint64_t time_ns, bool up) {
  out_ << "L " << port << ' ' << time_ns << ' ' << (up ? 1 : 0) << '\n';
}

void StimulusWriter::write(uint64_t time_ns, uint32_t address, uint32_t data) {
  out_ << "W " << time_ns << ' ' << hex_word(address) << ' ' << hex_data(data) << '\n';
}

void StimulusWriter::write(uint64_t time_ns, const std::vector<HostWrite>& writes) {
  for (const HostWrite& w : writes)
    write(time_ns, w.address, w.data);
}

void StimulusWriter::read(uint64_t time_ns, uint32_t address, uint32_t mask, uint32_t expect) {
  out_ << "R " << time_ns << ' ' << hex_word(address) << ' ' << hex_data(mask) << ' '
       << hex_data(expect) << '\n';
}

void StimulusWriter::commit(uint64_t time_ns) { out_ << "C " << time_ns << '\n'; }

void StimulusWriter::reset(uint64_t time_ns, const std::string& domain) {
  out_ << "D " << time_ns << ' ' << domain << '\n';
}

void StimulusWriter::end(uint64_t time_ns) { out_ << "E " << time_ns << '\n'; }

// ----------------------------------------------------------------------------
// Trace and tx
// ----------------------------------------------------------------------------
std::vector<TraceRecord> read_trace(std::istream& in) {
  std::vector<TraceRecord> records;
  std::string text;
  size_t number = 0;
  while (std::getline(in, text)) {
    ++number;
    text = strip(text);
    if (text.empty() || text[0] == '#')
      continue;
    try {
      records.push_back(TraceRecord::from_hex(text));
    } catch (const ParseError& e) {
      fail(number, e.what());
    }
  }
  return records;
}

std::vector<TxFrame> read_tx(std::istream& in) {
  std::vector<TxFrame> frames;
  std::string text;
  size_t number = 0;
  while (std::getline(in, text)) {
    ++number;
    text = strip(text);
    if (text.empty() || text[0] == '#')
      continue;
    std::vector<std::string> tokens = split(text, number);
    if (tokens.size() < 4)
      fail(number, "tx line needs port, time, length and bytes");
    for (size_t i = 4; i < tokens.size(); ++i)
      tokens[3] += tokens[i];
    TxFrame frame;
    frame.line    = number;
    frame.port    = unsigned(decimal(tokens[0], number, PORTS - 1));
    frame.time_ns = decimal(tokens[1], number, TIME_LIMIT);
    size_t length = size_t(decimal(tokens[2], number, 65535));
    frame.bytes   = hex_line(tokens[3], number);
    if (frame.bytes.size() != length)
      fail(number, "length " + std::to_string(length) + " but " +
                       std::to_string(frame.bytes.size()) + " bytes");
    frames.push_back(std::move(frame));
  }
  return frames;
}

}  // namespace npb
