// ============================================================================
// npb_model.cpp : header chain, key, hash and digest of one frame
// ============================================================================

#include "npb/model.h"

#include <cstdio>
#include <cstdlib>
#include <iostream>
#include <sstream>

namespace {

void usage() {
  std::cerr << "usage: npb_model [--geneve] [--stages N] [--case DIR] [--weights W0,..,W7]\n"
               "                 [--live MASK] <frame hex>\n";
}

std::string address(const std::array<uint8_t, 16>& bytes) {
  return npb::to_hex(npb::Bytes(bytes.begin(), bytes.end()));
}

const char* end_name(npb::ChainEnd end) {
  switch (end) {
    case npb::ChainEnd::TERMINAL:  return "terminal";
    case npb::ChainEnd::NOT_IP:    return "not_ip";
    case npb::ChainEnd::TRUNCATED: return "truncated";
    case npb::ChainEnd::TOO_DEEP:  return "too_deep";
  }
  return "?";
}

}  // namespace

int main(int argc, char** argv) {
  npb::Table table = npb::default_table();
  unsigned   stages = npb::STAGES;
  bool       geneve = false;
  bool       weighted = false;
  std::array<unsigned, npb::PORTS> weights{};
  unsigned   live = 0xFF;
  std::string case_dir, frame_hex;

  // options
  for (int i = 1; i < argc; ++i) {
    std::string arg = argv[i];
    bool more = i + 1 < argc;
    if (arg == "--geneve") {
      geneve = true;
    } else if (arg == "--stages" && more) {
      stages = unsigned(std::strtoul(argv[++i], nullptr, 0));
    } else if (arg == "--case" && more) {
      case_dir = argv[++i];
    } else if (arg == "--live" && more) {
      live = unsigned(std::strtoul(argv[++i], nullptr, 0)) & 0xFF;
    } else if (arg == "--weights" && more) {
      std::stringstream list(argv[++i]);
      std::string item;
      for (unsigned p = 0; p < npb::PORTS && std::getline(list, item, ','); ++p)
        weights[p] = unsigned(std::strtoul(item.c_str(), nullptr, 10));
      weighted = true;
    } else if (arg[0] != '-' && frame_hex.empty()) {
      frame_hex = arg;
    } else {
      usage();
      return 2;
    }
  }
  if (frame_hex.empty()) {
    usage();
    return 2;
  }

  npb::Bytes frame;
  try {
    frame = npb::from_hex(frame_hex);
    if (!case_dir.empty()) {
      npb::HostModel host;
      for (const npb::StimulusEvent& e : npb::read_stimulus_file(case_dir + "/stimulus.txt"))
        if (e.kind == 'W')
          host.write(e.address, e.data);
      table = host.shadow();
    }
  } catch (const std::exception& e) {
    std::cerr << "npb_model: " << e.what() << '\n';
    return 2;
  }
  if (geneve)
    npb::add_geneve(table);

  // header chain
  npb::ParseResult parsed = npb::parse(frame, table, stages);
  std::printf("length        %zu\n", frame.size());
  for (size_t k = 0; k < parsed.headers.size(); ++k) {
    const npb::Header& h = parsed.headers[k];
    std::printf("header %-6zu %-9s offset %4u length %4u next 0x%04x code %2u%s\n", k,
                npb::protocol_name(h.protocol), h.offset, h.length, h.next_value, h.next_code,
                h.truncated ? " truncated" : "");
  }
  std::printf("end           %s, %u headers, too_deep %d, truncated %d\n",
              end_name(parsed.end), parsed.header_count, parsed.too_deep, parsed.truncated);

  // key and hash
  const npb::FlowFields& key = parsed.key;
  std::printf("key level     %s\n", !parsed.has_network ? "none"
                                    : (parsed.too_deep || parsed.truncated) ? "outer"
                                                                            : "latest");
  std::printf("src           %s port %u\n", address(key.src_addr).c_str(), key.src_port);
  std::printf("dst           %s port %u\n", address(key.dst_addr).c_str(), key.dst_port);
  std::printf("proto         %u\n", key.proto);
  auto bytes = npb::key_bytes(key);
  std::printf("key bytes     %s\n", npb::to_hex(npb::Bytes(bytes.begin(), bytes.end())).c_str());
  uint32_t hash = npb::flow_hash(key);
  std::printf("hash          %08x bucket %u\n", hash, npb::bucket_index(hash));
  if (weighted) {
    npb::BucketTable buckets = npb::build_bucket_table(weights);
    int port = buckets.select(hash, uint8_t(live));
    std::printf("entry         %06x tool_port %d\n", buckets.entries[npb::bucket_index(hash)],
                port);
  }

  // digest
  npb::DigestSpan span = npb::digest_span(frame);
  uint64_t digest = npb::frame_digest(frame);
  npb::DigestFields fields = npb::digest_fields(digest);
  std::printf("digest span   %zu to %zu\n", span.start, span.end);
  std::printf("digest        %016llx\n", (unsigned long long)digest);
  std::printf("digest fields bank %u/%u bucket %u/%u tag %06x\n", fields.bank_a, fields.bank_b,
              fields.bucket_a, fields.bucket_b, fields.tag);
  return 0;
}
